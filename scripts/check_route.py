#!/usr/bin/env python3
"""Stops CI on a router DRC violation or a negative slack of the flow that signoff/pending doesn't list."""

import argparse
import json
import re
import sys
from pathlib import Path

# own keys in signoff/pending, without a colon
KEYS = {
    "route_drc": "router DRC violations",
    "flow_setup": "setup slack of the flow's last report",
    "flow_hold": "hold slack of the flow's last report",
}


def read_pending(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def count_violations(report):
    text = Path(report).read_text()
    return len(re.findall(r"^\s*violation type:", text, re.MULTILINE))


def read_metric(metrics, key):
    if key not in metrics:
        raise SystemExit(f"check_route: no {key} in the final report's metrics")
    value = metrics[key]
    if not isinstance(value, (int, float)):
        raise SystemExit(f"check_route: {key} is {value!r}, not a number")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--metrics", required=True, help="the final report's metrics (JSON)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    for path in (args.drc, args.metrics):
        if not Path(path).exists():
            raise SystemExit(f"check_route: {path} is missing")
    metrics = json.loads(Path(args.metrics).read_text())
    figures = {
        "route_drc": count_violations(args.drc),
        "flow_setup": read_metric(metrics, "finish__timing__setup__ws"),
        "flow_hold": read_metric(metrics, "finish__timing__hold__ws"),
    }
    misses = {
        "route_drc": figures["route_drc"] > 0,
        "flow_setup": figures["flow_setup"] < 0,
        "flow_hold": figures["flow_hold"] < 0,
    }
    pending = read_pending(args.pending)

    failed = False
    for key, text in KEYS.items():
        figure = figures[key]
        if misses[key] and key in pending:
            verdict = "listed"
        elif misses[key]:
            verdict = "FAIL"
            failed = True
        elif key in pending:
            verdict = "FAIL (listed in pending, but met)"
            failed = True
        else:
            verdict = "pass"
        print(f"{key:12} {figure:10g}  {text}: {verdict}")
    print("check_route: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
