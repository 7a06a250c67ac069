#!/usr/bin/env python3
"""Design description of an ECO or grade: the release's design.json with its RTL, model and bench read from the
patched copy, and for a grade its own clock period."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("release")
parser.add_argument("copy")
parser.add_argument("out")
parser.add_argument("--period-ns", type=float, help="the grade's clock period, for the bench and the power run")
args = parser.parse_args()
release, copy, out = args.release, args.copy, args.out
design = json.load(open(release))
patched = ("rtl/", "tb/", "model/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(patched) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.period_ns is not None:
    for clock in design["clocks"]:
        clock["period_ns"] = args.period_ns
        clock["target_ns"] = args.period_ns
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
