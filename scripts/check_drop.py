#!/usr/bin/env python3
"""Judges the static drop of each part of the supply path against its share (Puelo-L2PF specification, Power).

Reads the reports of flow/drop_parts.tcl for VDD and VSS of one level. A part's figure is the worst drop as is minus
the worst drop with the part's layers ideal; the whole drop is the worst drop as is. A figure over its share fails
unless signoff/pending lists its key, drop_<part>_<net>_<level>, and a listed key whose figure is met fails too. A
report that is missing, lacks a part or has a line that can't be read fails the check.
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# part, layers made ideal, share in mV
PARTS = [
    ("m8", "M8,V8", 2.0),
    ("m7", "M7,V7", 2.0),
    ("m6", "M6,V6", 2.0),
    ("m5", "M5,V5", 2.0),
    ("hookup", "M4,V4", 1.0),
    ("rails", "M1,V1,M2,V2,M3,V3", 5.0),
    ("whole", "none", 14.0),
]
NETS = ("VDD", "VSS")
# the report's figures have three decimals
TOLERANCE = 0.0015

TITLE = re.compile(r"^Static drop of (\S+) by parts of the supply path")
ROW = re.compile(r"^(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+) \((-?\d+(?:\.\d+)?), (-?\d+(?:\.\d+)?)\)$")
SUMMARY = re.compile(r"^drop parts (\S+): (\d+) solves in ")


class ReportError(Exception):
    pass


def read_pending(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def read_report(path, net):
    """The worst drop of each solve of one net's report, and where the whole drop's worst point is."""
    if not Path(path).exists():
        raise ReportError(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        raise ReportError(f"{path} is no drop parts report: it starts with '{lines[0] if lines else ''}'")
    if title.group(1) != net:
        raise ReportError(f"{path} is the report of {title.group(1)}, where {net} is expected")
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("part "))
    except StopIteration:
        raise ReportError(f"{path} has no table of parts")
    if start + 1 >= len(lines) or not re.fullmatch(r"-+", lines[start + 1]):
        raise ReportError(f"{path}: the table of parts has no rule under its heading")
    layers = dict((part, shown) for part, shown, _ in PARTS)
    rows = {}
    end = len(lines)
    for index in range(start + 2, len(lines)):
        line = lines[index]
        if not line.strip():
            end = index
            break
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}: unparsed line '{line}'")
        part, shown, worst, figure, inst, x, y = match.groups()
        if part not in layers:
            raise ReportError(f"{path}: unknown part '{part}'")
        if part in rows:
            raise ReportError(f"{path}: part {part} comes twice")
        if shown != layers[part]:
            raise ReportError(f"{path}: part {part} makes {shown} ideal, where {layers[part]} is expected")
        rows[part] = (float(worst), float(figure), inst, x, y)
    for part, _, _ in PARTS:
        if part not in rows:
            raise ReportError(f"{path}: no line for part {part}")
    summaries = [SUMMARY.match(line) for line in lines[end:] if SUMMARY.match(line)]
    if len(summaries) != 1 or summaries[0].group(1) != net or int(summaries[0].group(2)) != len(PARTS):
        raise ReportError(f"{path} has no closing line of {len(PARTS)} solves of {net}; did the session finish?")

    whole = rows["whole"][0]
    figures = {}
    for part, (worst, shown_figure, _, _, _) in rows.items():
        if worst < 0:
            raise ReportError(f"{path}: part {part} has a negative worst drop, {worst:.3f} mV")
        figure = whole if part == "whole" else whole - worst
        if abs(figure - shown_figure) > TOLERANCE:
            raise ReportError(f"{path}: part {part} shows a figure of {shown_figure:.3f} mV, its worst drops give "
                              f"{figure:.3f} mV")
        figures[part] = figure
    _, _, inst, x, y = rows["whole"]
    return figures, f"worst {whole:.3f} mV at {inst} ({x}, {y})"


def plant_over(part, report, copy):
    """Writes a copy of a report whose part takes one mV more than its share, its worst drop lowered to match."""
    share = dict((name, share) for name, _, share in PARTS)[part]
    lines = Path(report).read_text().splitlines()
    rows = {ROW.match(line).group(1): index for index, line in enumerate(lines) if ROW.match(line)}
    if part not in rows or "whole" not in rows or part == "whole":
        raise SystemExit(f"check_drop: {report} has no row of part {part} and of the whole drop to plant on")
    whole = float(ROW.match(lines[rows["whole"]]).group(3))
    figure = share + 1.0
    worst = whole - figure
    if worst < 0:
        raise SystemExit(f"check_drop: the whole drop of {report}, {whole:.3f} mV, can't hold {figure:.3f} mV in {part}")
    line = lines[rows[part]]
    match = ROW.match(line)
    for group, value in ((4, figure), (3, worst)):
        width = match.end(group) - match.start(group)
        line = line[:match.start(group)] + f"{value:.3f}".rjust(width) + line[match.end(group):]
    lines[rows[part]] = line
    Path(copy).write_text("\n".join(lines) + "\n")
    print(f"check_drop: {copy} gives part {part} {figure:.3f} mV, over its share of {share:g} mV")


def macro_power(limits):
    """The register files' power of a level's limits file, in watts, as pairs for MACRO_POWER."""
    if not Path(limits).exists():
        raise SystemExit(f"check_drop: {limits} is missing")
    table = tomllib.loads(Path(limits).read_text()).get("power", {}).get("macro_mw")
    if not table:
        raise SystemExit(f"check_drop: {limits} has no [power.macro_mw]")
    pairs = []
    for master, milliwatts in table.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts < 0:
            raise SystemExit(f"check_drop: {limits} gives {master} {milliwatts!r} mW")
        pairs.append(f"{master} {milliwatts / 1000:.6g}")
    return " ".join(pairs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vdd", help="the drop parts report of VDD")
    parser.add_argument("--vss", help="the drop parts report of VSS")
    parser.add_argument("--level", help="the level's configuration name, for the keys")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--table", help="writes the table here as well")
    parser.add_argument("--plant-over", nargs=3, metavar=("PART", "REPORT", "COPY"),
                        help="copy a report with the part one mV over its share, for the self-test")
    parser.add_argument("--macro-power", metavar="LIMITS",
                        help="print the register files' power of a limits file in watts, for MACRO_POWER")
    args = parser.parse_args()
    if args.plant_over:
        plant_over(*args.plant_over)
        return 0
    if args.macro_power:
        print(macro_power(args.macro_power))
        return 0
    if not (args.vdd and args.vss and args.level):
        parser.error("--vdd, --vss and --level are needed")

    failed = False
    problems = []
    figures = {}
    worst = {}
    for net, path in zip(NETS, (args.vdd, args.vss)):
        try:
            figures[net], worst[net] = read_report(path, net)
        except ReportError as error:
            problems.append(f"check_drop: {error}")
            failed = True
    pending = read_pending(args.pending)

    out = [f"Static drop by parts of the supply path, level {args.level}: the worst drop as is minus the worst drop "
           f"with the part ideal, in mV", ""]
    out += problems + ([""] if problems else [])
    heading = f"{'part':8} {'share':>6} {'VDD':>8} {'VSS':>8}  verdict"
    out += [heading, "-" * len(heading)]
    for part, _, share in PARTS:
        shown = []
        notes = []
        for net in NETS:
            key = f"drop_{part}_{net.lower()}_{args.level}"
            if net not in figures:
                shown.append("-")
                notes.append(f"{key}: FAIL, no figure")
                failed = True
                continue
            figure = figures[net][part]
            shown.append(f"{figure:.3f}")
            miss = figure > share
            if miss and key in pending:
                notes.append(f"{key}: listed")
            elif miss:
                notes.append(f"{key}: FAIL, over the share")
                failed = True
            elif key in pending:
                notes.append(f"{key}: FAIL, listed in pending but met")
                failed = True
        verdict = "; ".join(notes) if notes else "pass"
        out.append(f"{part:8} {share:6.2f} {shown[0]:>8} {shown[1]:>8}  {verdict}")
    out.append("")
    for net, path in zip(NETS, (args.vdd, args.vss)):
        out.append(f"{net}: {worst.get(net, 'no figure')}, from {path}")
    out.append("check_drop: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(out) + "\n"
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
