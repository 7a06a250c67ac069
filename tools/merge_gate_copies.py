#!/usr/bin/env python3
"""Folds the layout's copies of a clock gate back into the gate, for the equivalence check."""

# The layout splits a clock gate X into X, X_part1 and X_part2 with the same enable, each behind its own
# buffers on the clock, the enable and the test enable. eqcheck finds the copies without partner and gives no answer, so the
# check's copy of the netlist hangs each copy's registers on X's gated clock and drops the copy. That is sound
# only where the copy's enable, clock and test-enable pins trace back to the same nets as X's through buffers
# and inverters with the same polarity, which this script proves from the netlist or refuses. Timing repair
# may also rebuild the logic that drives an enable (the 1.2 GHz grade's lane gates, trial g9: a NAND of two
# inverters for the base and an inverted NOR for the copy), so where the traces differ, both cones are taken
# back a few levels to common nets and their Liberty functions are compared on every value of those nets.

import gzip
import itertools
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
COPY = re.compile(r"^(.*)_part[0-9]+$")
OUTPUTS = ("Y", "CON", "SN")
CONE_DEPTH = 6
CONE_INPUTS = 16


# each cell's output functions, from the Liberty views given after the netlist
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def evaluate(function, values):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: str(int(values[word.group(1)])), function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(expression))


def name(text):
    return text.strip()


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: merge_gate_copies.py NETLIST OUTPUT [LIBERTY ...]")
    text = Path(sys.argv[1]).read_text()
    functions = read_functions(sys.argv[3:])

    instances = {}
    drivers = {}
    logic = {}
    for match in INSTANCE.finditer(text):
        cell, inst, body = match.group(1), name(match.group(2)), match.group(3)
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        instances[inst] = (cell, pins, match.span())
        if re.match(r"^(BUF|HB|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], cell.startswith(("INV", "CKINV")))
        elif cell in functions and not cell.startswith(("ICG", "DFF", "SDF")):
            for pin in OUTPUTS:
                if pin in pins and pin in functions[cell]:
                    logic[pins[pin]] = (functions[cell][pin], pins)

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

    # the same signal: one trace, or cones of equal function over the nets where they meet
    def cone(net, depth, leaves):
        net, inverted = source(net)
        if depth == 0 or net not in logic:
            leaves.add(net)
            return ("leaf", net, inverted)
        function, pins = logic[net]
        inputs = {pin: cone(pins[pin], depth - 1, leaves) for pin in pins if pin not in OUTPUTS}
        return ("cell", function, inputs, inverted)

    def value(node, values):
        if node[0] == "leaf":
            return values[node[1]] != node[2]
        _, function, inputs, inverted = node
        return evaluate(function, {pin: value(child, values) for pin, child in inputs.items()}) != inverted

    def same(first, second):
        if source(first) == source(second):
            return True
        leaves = set()
        first_cone = cone(first, CONE_DEPTH, leaves)
        second_cone = cone(second, CONE_DEPTH, leaves)
        if len(leaves) > CONE_INPUTS:
            return False
        order = sorted(leaves)
        for bits in itertools.product((False, True), repeat=len(order)):
            values = dict(zip(order, bits))
            if value(first_cone, values) != value(second_cone, values):
                return False
        return True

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
            if not same(copy_pins[pin], base_pins[pin]):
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
