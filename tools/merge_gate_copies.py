#!/usr/bin/env python3
"""Folds the layout's copies of a clock gate back into the gate, for the equivalence check."""

# The layout splits a clock gate X into X, X_part1 and X_part2 with the same enable, each behind its own
# buffers on the clock, the enable and the test enable. eqcheck finds the copies without partner and gives no answer, so the
# check's copy of the netlist hangs each copy's registers on X's gated clock and drops the copy. That is sound
# only where the copy's enable, clock and test-enable pins trace back to the same nets as X's through buffers
# and inverters with the same polarity, which this script proves from the netlist or refuses.

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
COPY = re.compile(r"^(.*)_part[0-9]+$")


def name(text):
    return text.strip()


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: merge_gate_copies.py NETLIST OUTPUT")
    text = Path(sys.argv[1]).read_text()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, inst, body = match.group(1), name(match.group(2)), match.group(3)
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        instances[inst] = (cell, pins, match.span())
        if re.match(r"^(BUF|HB|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], cell.startswith(("INV", "CKINV")))

    def source(net):
        inverted = False
        seen = set()
        while net in drivers:
            if net in seen:
                raise SystemExit(f"merge_gate_copies: a loop of buffers through {net}")
            seen.add(net)
            net, inverts = drivers[net]
            inverted ^= inverts
        return net, inverted

    copies = [inst for inst, (cell, _, _) in instances.items() if cell.startswith("ICG") and COPY.match(inst)]
    cuts = []
    renames = {}
    for copy in copies:
        base = COPY.match(copy).group(1)
        if base not in instances:
            raise SystemExit(f"merge_gate_copies: {copy} has no gate {base}")
        _, copy_pins, span = instances[copy]
        _, base_pins, _ = instances[base]
        for pin in ("ENA", "CLK", "SE"):
            if source(copy_pins[pin]) != source(base_pins[pin]):
                raise SystemExit(f"merge_gate_copies: {pin} of {copy} and of {base} come from different sources")
        renames[copy_pins["GCLK"]] = base_pins["GCLK"]
        cuts.append(span)

    for start, end in sorted(cuts, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = name(match.group(2))
        if net in renames:
            target = renames[net]
            return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"
        return match.group(0)

    text = PIN.sub(rename, text)
    Path(sys.argv[2]).write_text(text)
    print(f"merge_gate_copies: {len(copies)} copies of clock gates folded into their gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
