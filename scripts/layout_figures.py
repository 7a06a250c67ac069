#!/usr/bin/env python3
"""Utilization, SLVT share, hold buffers and scan chains of a placed or routed l2pf DEF, against the targets."""

import argparse
import json
import re
import sys
from pathlib import Path

from check_floorplan import CHAINS, read_def, read_lef_sizes, trace_chains

UTILIZATION_PLAN = 0.63
UTILIZATION_LIMIT = 0.70
SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.07
BALANCE_LIMIT = 1.10

# Taps, fillers and decaps are no logic, so they count in neither share.
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
# Hold repair names every buffer that it adds "hold" and a number, mostly on HB delay cells. The HB cells are not
# enough to tell, because placement repair uses HB1xp67 for port buffers and rebuffering too. Names of the design
# can hold the same letters (threshold_setting), so the whole name must match.
HOLD_NAME = re.compile(r"hold\d+")
HOLD_LOG = re.compile(r"Inserted (\d+) hold buffers")


def measure(design, sizes):
    units = design["units"]
    core = design["core"]
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(unknown[:5])}")

    def area(master):
        width, height = sizes[master]
        return width * height

    macros = [c for c in components.values() if c["master"].startswith("fakeregfile")]
    cells = [(name, c) for name, c in components.items() if not c["master"].startswith("fakeregfile")]
    logic = [(name, c) for name, c in cells if not c["master"].startswith(NOT_LOGIC)]
    taps = [c for _, c in cells if c["master"].startswith("TAPCELL")]
    if not logic or len(macros) != 38:
        raise ValueError(f"{len(logic)} logic cells and {len(macros)} register files")

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2
    used = sum(area(c["master"]) for c in macros + taps) + sum(area(c["master"]) for _, c in logic)
    utilization = used / core_area

    # SLVT
    slvt = sum(1 for _, c in logic if c["master"].endswith("_SL"))

    # hold buffers
    hold = [name for name, _ in logic if HOLD_NAME.fullmatch(name)]
    logic_area = sum(area(c["master"]) for _, c in logic)
    hold_area = sum(area(components[name]["master"]) for name in hold)
    masters = {}
    for name in hold:
        master = components[name]["master"]
        masters[master] = masters.get(master, 0) + 1
    other_delay_cells = {}
    for name, c in logic:
        if c["master"].startswith("HB") and not HOLD_NAME.fullmatch(name):
            prefix = re.match(r"[A-Za-z_]*", name).group(0).strip("_") or "other"
            other_delay_cells[prefix] = other_delay_cells.get(prefix, 0) + 1

    # scan
    faults = []
    chains = trace_chains(design, faults)
    lengths = [len(flops) for flops in chains]
    scan_flops = sum(1 for _, c in logic if c["master"].startswith("SDF"))

    return {
        "core_um2": round(core_area, 1),
        "utilization": {"value": round(utilization, 4), "plan": UTILIZATION_PLAN, "limit": UTILIZATION_LIMIT,
                        "area_um2": round(used, 1), "pass": utilization <= UTILIZATION_LIMIT},
        "slvt": {"value": round(slvt / len(logic), 4), "limit": SLVT_LIMIT, "slvt_cells": slvt,
                 "cells": len(logic), "left_out": {"taps": len(taps), "other": len(cells) - len(logic) - len(taps)},
                 "pass": slvt / len(logic) <= SLVT_LIMIT},
        "hold_buffers": {"value": round(hold_area / logic_area, 4), "limit": HOLD_LIMIT, "cells": len(hold),
                         "area_um2": round(hold_area, 1), "cell_area_um2": round(logic_area, 1),
                         "masters": dict(sorted(masters.items())),
                         "hb_cells_of_other_steps": dict(sorted(other_delay_cells.items())),
                         "pass": hold_area / logic_area < HOLD_LIMIT},
        "scan": {"chains": sum(1 for n in lengths if n), "lengths": lengths, "scan_flops": scan_flops,
                 "on_chains": sum(lengths), "balance": round(max(lengths) / min(lengths), 4) if min(lengths) else None,
                 "limit": BALANCE_LIMIT, "faults": faults, "pass": not faults},
    }


def read_logs(paths):
    counts = {}
    for path in paths:
        text = Path(path).read_text()
        counts[Path(path).name] = sum(int(n) for n in HOLD_LOG.findall(text))
    return counts


def report(figures):
    verdict = {True: "PASS", False: "FAIL"}
    utilization = figures["utilization"]
    slvt = figures["slvt"]
    hold = figures["hold_buffers"]
    scan = figures["scan"]
    lengths = scan["lengths"]
    balance = f"{scan['balance']:.3f}" if scan["balance"] else "none"
    lines = [
        ("utilization", f"{utilization['value']:.1%}",
         f"{UTILIZATION_PLAN:.0%} planned, at most {UTILIZATION_LIMIT:.0%} placed or routed "
         f"({utilization['area_um2']:,.0f} of {figures['core_um2']:,.0f} um2, macros and taps included)",
         utilization["pass"]),
        ("SLVT share", f"{slvt['value']:.1%}",
         f"at most {SLVT_LIMIT:.0%} ({slvt['slvt_cells']:,} of {slvt['cells']:,} cells, "
         f"{slvt['left_out']['taps']:,} taps and {slvt['left_out']['other']:,} fillers and decaps left out)",
         slvt["pass"]),
        ("hold buffers", f"{hold['value']:.2%}",
         f"under {HOLD_LIMIT:.0%} of cell area ({hold['cells']:,} cells named hold<n>, "
         f"{hold['area_um2']:,.1f} of {hold['cell_area_um2']:,.1f} um2)",
         hold["pass"]),
        ("scan chains", f"{scan['chains']}",
         f"{CHAINS} chains, every scan flop on one ({scan['on_chains']:,} of {scan['scan_flops']:,} on chains)",
         scan["chains"] == CHAINS and scan["on_chains"] == scan["scan_flops"] and not scan["faults"]),
        ("chain balance", balance,
         f"longest at most {BALANCE_LIMIT:.2f} times the shortest ({min(lengths)} to {max(lengths)} flops)",
         bool(scan["balance"]) and scan["balance"] <= BALANCE_LIMIT),
    ]
    for figure, value, target, passed in lines:
        print(f"{figure:<14} {value:>8}  {verdict[passed]}  {target}")
    print(f"{'':<14} {'':>8}  chain lengths from scan_in[0]: {' '.join(str(n) for n in lengths)}")
    for fault in scan["faults"][:10]:
        print(f"{'':<14} {'':>8}  scan: {fault}")
    if hold["masters"]:
        print(f"{'':<14} {'':>8}  hold buffers by cell: "
              + ", ".join(f"{master} {count}" for master, count in hold["masters"].items()))
    if hold["hb_cells_of_other_steps"]:
        print(f"{'':<14} {'':>8}  HB cells not from hold repair, by name: "
              + ", ".join(f"{prefix} {count}" for prefix, count in hold["hb_cells_of_other_steps"].items()))
    return all(passed for *_, passed in lines)


# RVT and LVT logic cells to their SLVT twins, until SLVT makes up the share given
def swap_slvt(source, target, share):
    text = Path(source).read_text()
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.M | re.S)
    entries = re.findall(r"^    - \S+ (\S+)", section.group(0), re.M)
    logic = [m for m in entries if not m.startswith(NOT_LOGIC) and not m.startswith("fakeregfile")]
    wanted = int(share * len(logic)) - sum(1 for m in logic if m.endswith("_SL"))
    swapped = 0

    def swap(match):
        nonlocal swapped
        if swapped >= wanted or match.group(2).startswith(NOT_LOGIC):
            return match.group(0)
        swapped += 1
        return f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL "

    body = re.sub(r"^(    - \S+ )(\S+)_ASAP7_75t_[LR] ", swap, section.group(0), flags=re.M)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text[:section.start()] + body + text[section.end():])
    print(f"swapped {swapped} cells to SLVT")


def main():
    global UTILIZATION_LIMIT
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--json", help="where to write the figures")
    parser.add_argument("--log", action="append", default=[], help="a repair log, for the count of hold buffers it added")
    parser.add_argument("--swap-slvt", type=float, metavar="SHARE",
                        help="write a copy with cells swapped to SLVT up to SHARE, for the self-test")
    parser.add_argument("--utilization-limit", type=float, default=UTILIZATION_LIMIT,
                        help="highest share of the core placed or routed, for a level on another's outline")
    args = parser.parse_args()
    UTILIZATION_LIMIT = args.utilization_limit

    if args.swap_slvt:
        swap_slvt(args.def_file, args.target, args.swap_slvt)
        return

    try:
        sizes = read_lef_sizes(args.platform)
        design = read_def(args.def_file, sizes)
        figures = measure(design, sizes)
        logs = read_logs(args.log)
    except (OSError, AttributeError, KeyError, IndexError, ValueError) as error:
        print(f"layout_figures: FAIL, cannot read the layout ({type(error).__name__}: {error})")
        sys.exit(2)

    figures["def"] = str(Path(args.def_file).resolve())
    figures["routed"] = bool(design["wiring"])
    print(f"layout_figures: {args.def_file} ({'routed' if figures['routed'] else 'placed'})")
    passed = report(figures)
    if logs:
        figures["hold_buffers"]["inserted_by_log"] = logs
        print(f"{'':<14} {'':>8}  hold buffers that the repair steps report inserting, some of them undone later: "
              + ", ".join(f"{name} {count}" for name, count in logs.items()))
    figures["pass"] = passed
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(f"layout_figures: {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
