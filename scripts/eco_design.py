#!/usr/bin/env python3
"""Design description of an ECO: the release's design.json with its RTL, model and bench read from the patched copy."""
import json
import sys

release, copy, out = sys.argv[1:4]
design = json.load(open(release))
patched = ("rtl/", "tb/", "model/")


def moved(path):
    return f"{copy}/{path}" if path.startswith(patched) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
