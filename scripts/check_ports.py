#!/usr/bin/env python3
"""Stops CI on a port path that misses against the neighbours' clock and that signoff/pending doesn't list."""

import argparse
import re
import sys
from pathlib import Path

KEY = "port_neighbour"
SLACK = r"(-|-?\d+\.\d)\s+(?:-|\d+)"
ROW = re.compile(rf"^(\S+)\s+(in-reg|reg-out|in-out)\s+{SLACK}\s+{SLACK}\s+(PASS|MISS|no path)$")
SUMMARY = re.compile(r"^port (\w+) (\w+): (PASS|MISS),")


def read_pending(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_report(path):
    """Rows as (group, paths, setup, hold) with None where no path is timed, and the session's own verdict."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("group "))
    except StopIteration:
        raise SystemExit(f"check_ports: {path} has no table of port paths")
    rows = []
    for line in lines[start + 2:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise SystemExit(f"check_ports: {path}: unparsed row '{line}'")
        group, paths, setup, hold, result = match.groups()
        setup = None if setup == "-" else float(setup)
        hold = None if hold == "-" else float(hold)
        timed = [slack for slack in (setup, hold) if slack is not None]
        expected = "no path" if not timed else ("MISS" if min(timed) < 0 else "PASS")
        if result != expected:
            raise SystemExit(f"check_ports: {path}: row '{line}' says {result}, its figures {expected}")
        rows.append((group, paths, setup, hold))
    if not rows:
        raise SystemExit(f"check_ports: {path} lists no port paths")
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if len(summaries) != 1:
        raise SystemExit(f"check_ports: {path} has {len(summaries)} summary lines, where one is expected")
    mode, corner, verdict = summaries[0].groups()
    return mode, corner, verdict, rows


def plant_late(slow, fast, copy):
    """Writes a copy of the fast insertion report whose mean insertion is twice the slow one's."""
    def mean_word(lines):
        column = next(line.split() for line in lines if line.startswith("group ")).index("mean")
        row = next(index for index, line in enumerate(lines) if line.startswith("all "))
        return row, list(re.finditer(r"\S+", lines[row]))[column]

    slow_lines = Path(slow).read_text().splitlines()
    fast_lines = Path(fast).read_text().splitlines()
    _, slow_mean = mean_word(slow_lines)
    row, fast_mean = mean_word(fast_lines)
    late = f"{2 * float(slow_mean.group()):.1f}".rjust(len(fast_mean.group()))
    fast_lines[row] = fast_lines[row][:fast_mean.start()] + late + fast_lines[row][fast_mean.end():]
    Path(copy).write_text("\n".join(fast_lines) + "\n")
    print(f"check_ports: {copy} gives a mean insertion of {late.strip()} ps at the fast corner")


def show(slack):
    return "-" if slack is None else f"{slack:.1f}"


def worst(rows, index):
    timed = [(row[index], f"{row[0]} {row[1]}") for row in rows if row[index] is not None]
    return min(timed) if timed else (None, "no path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="the port check's report of each mode and corner")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--plant-late", nargs=3, metavar=("SLOW", "FAST", "COPY"),
                        help="copy the fast insertion report with twice the slow mean insertion, for the self-test")
    args = parser.parse_args()
    if args.plant_late:
        plant_late(*args.plant_late)
        return 0
    if not args.reports:
        parser.error("no reports given")

    failed = False
    missed = False
    worst_slack = None
    for path in args.reports:
        if not Path(path).exists():
            raise SystemExit(f"check_ports: {path} is missing")
        mode, corner, verdict, rows = read_report(path)

        # A group whose ports time no path at all has lost its constraints. Paths straight from an input to an
        # output are the only kind that may be absent.
        untimed = [f"{group} {paths}" for group, paths, setup, hold in rows
                   if paths != "in-out" and setup is None and hold is None]
        setup, setup_where = worst(rows, 2)
        hold, hold_where = worst(rows, 3)
        misses = any(slack is not None and slack < 0 for row in rows for slack in row[2:])
        if verdict != ("MISS" if misses else "PASS"):
            raise SystemExit(f"check_ports: {path} says {verdict}, its rows disagree")
        for slack in (setup, hold):
            if slack is not None and (worst_slack is None or slack < worst_slack):
                worst_slack = slack
        missed = missed or misses
        result = "MISS" if misses else "PASS"
        if untimed:
            result = "FAIL, no path timed for " + ", ".join(untimed)
            failed = True
        print(f"{mode:6} {corner:5}  setup {show(setup):>8} ps  {setup_where:28} "
              f"hold {show(hold):>7} ps  {hold_where:28} {result}")

    pending = KEY in read_pending(args.pending)
    if missed and pending:
        verdict = "listed"
    elif missed:
        verdict = "FAIL"
        failed = True
    elif pending:
        verdict = "FAIL (listed in pending, but met)"
        failed = True
    else:
        verdict = "pass"
    print(f"{KEY:15} {show(worst_slack):>8}  worst slack of the port paths against the neighbours' clock: {verdict}")
    print("check_ports: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
