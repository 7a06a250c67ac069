#!/usr/bin/env python3
"""Writes the [frozen] except list of an ECO level's configuration from the patch stage's report.

The list sits between two marker lines of the configuration and holds the fixed patterns given on the command
line and every cell that the patch removed, by name. The rest of the file stays as it is.
"""

import argparse
import sys
from pathlib import Path

BEGIN = "# except list: written by scripts/eco_frozen_except.py from the patch stage's report; do not edit by hand"
END = "# end of the except list"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the level's configuration, with the marker lines")
    parser.add_argument("report", help="the patch stage's report, with a removed_cell line for each removed cell")
    parser.add_argument("--pattern", action="append", default=[], help="a fixed pattern, first in the list")
    parser.add_argument("--check", action="store_true", help="fail if the file would change, and write nothing")
    args = parser.parse_args()

    removed = sorted(line.split()[1] for line in Path(args.report).read_text().splitlines()
                     if line.startswith("removed_cell "))
    if not removed:
        raise SystemExit(f"eco_frozen_except: {args.report} names no removed cell")
    for name in removed:
        if any(c in name for c in '[]*?"\\'):
            raise SystemExit(f"eco_frozen_except: {name} would be read as a pattern")
    names = args.pattern + removed
    lines = ["except = ["] + [f'  "{name}",' for name in names] + ["]"]

    text = Path(args.config).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"eco_frozen_except: {args.config} needs each marker line once")
    head, rest = text.split(BEGIN + "\n")
    _, tail = rest.split(END + "\n")
    new = head + BEGIN + "\n" + "\n".join(lines) + "\n" + END + "\n" + tail
    if args.check:
        if new != text:
            print(f"eco_frozen_except: the except list of {args.config} differs from {args.report}")
            return 1
        print(f"eco_frozen_except: {args.config} lists the {len(removed)} removed cells of {args.report}")
        return 0
    Path(args.config).write_text(new)
    print(f"eco_frozen_except: {len(args.pattern)} patterns and {len(removed)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
