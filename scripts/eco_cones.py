#!/usr/bin/env python3
"""Registers and macro inputs of a functional ECO whose fan-in cones differ between two synthesized netlists."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy

# Flops, clock gates and register files bound the cones. Tie cells count as constants.
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fakeregfile)")
TIE = {"TIEHI": "1", "TIELO": "0"}
# Buffers and delay cells pass their input on, so a cone that synthesis buffered differently is the same cone.
TRANSPARENT = re.compile(r"^(BUF|HB)")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[(){}\[\],.;:]")


def function_of(master):
    """NAND2xp5_ASAP7_75t_SL and NAND2x2_ASAP7_75t_R have the same function, NAND2."""
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return pins


def read_functions(paths):
    """Output functions of every cell, compiled to act on words of simulation patterns."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                if match := re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                    cell = match.group(1)
                elif match := re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line):
                    pin = match.group(1)
                elif cell and pin and (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        expression = "ONES" if text == "1" else "ZERO"
                    else:
                        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v[{m.group(0)!r}]", text)
                        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = eval("lambda v, ONES, ZERO: " + expression)
    return functions


def leaf_pattern(key, words):
    """Random patterns of a cone's leaf, drawn from its name, so that both netlists see the same ones."""
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2**64, size=words, dtype=numpy.uint64)


def bus_pins(pins, name):
    """Pin bits of a bus pin, most significant first, as a concatenation lists them."""
    indices = [int(m.group(1)) for p in pins if (m := re.fullmatch(re.escape(name) + r"\[(\d+)\]", p))]
    return [f"{name}[{i}]" for i in sorted(indices, reverse=True)]


def register_key(name):
    """A register's name without the flop kind that synthesis appends, which can change with its logic."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, lef_pins):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.DOTALL)
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
    position = 0
    ports = {}
    instances = {}
    vectors = {}

    def expression():
        """Net bits of one connection: a name, a bit, a constant or a concatenation."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += expression()
            position += 1
            return bits
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width, value = token.split("'")
            bits = bin(int(value[1:], 16 if value[0] == "h" else 2))[2:].zfill(int(width))
            return [f"1'b{bit}" for bit in bits]
        name = clean(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{name}[{index}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean(tokens[position])
                    if width:
                        vectors[name] = width
                    if token != "wire":
                        bits = [name] if not width else [
                            f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                        for bit in bits:
                            ports[bit] = token
                position += 1
            position += 1
        elif token == "assign":
            raise SystemExit(f"eco_cones: {path} has an assign statement, which this reader does not take")
        elif token in ("module", "endmodule"):
            while token == "module" and tokens[position] != ";":
                position += 1
            position += 1
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token) and position + 2 < len(tokens):
            master = token
            name = clean(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                raise SystemExit(f"eco_cones: cannot read the instance {name} of {master} in {path}")
            position += 1
            if master not in lef_pins:
                raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"eco_cones: unexpected {tokens[position]} in {name}")
                pin = tokens[position + 1]
                position += 3
                bits = expression()
                position += 1
                names = [pin] if pin in lef_pins[master] else bus_pins(lef_pins[master], pin)
                if len(names) != len(bits):
                    raise SystemExit(f"eco_cones: {name}.{pin} has {len(bits)} bits for {len(names)} pins")
                pins.update(zip(names, bits))
            position += 2
            instances[name] = (master, pins)
        else:
            raise SystemExit(f"eco_cones: unexpected {token} in {path}")
    return ports, instances


class Netlist:
    def __init__(self, path, lef_pins, table):
        self.ports, self.instances = read_netlist(path, lef_pins)
        self.lef_pins = lef_pins
        self.table = table
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if lef_pins[master].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"eco_cones: {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ids = {}
        self.values = {}
        self.supports = {}

    def is_input(self, master, pin):
        return self.lef_pins[master].get(pin) == "INPUT"

    def leaf(self, net):
        """What a cone stops at: a register, gate or macro output, a port, a constant. None for logic."""
        if net.startswith("1'b"):
            return ("constant", net[3])
        if self.ports.get(net) == "input":
            return ("port", net)
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        master = self.instances[driver[0]][0]
        if BOUNDARY.match(master):
            return ("boundary", register_key(driver[0]), driver[1])
        function = function_of(master)
        if function in TIE:
            return ("constant", TIE[function])
        return None

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def net_id(self, start):
        """Structural id of the cone that drives a net, the same number for the same cone in either netlist."""
        stack = [start]
        on_stack = set()
        while stack:
            net = stack[-1]
            if net in self.ids:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                self.ids[net] = self.intern(leaf)
                stack.pop()
                continue
            name, out_pin = self.drivers[net]
            master, pins = self.instances[name]
            inputs = [(pin, pins[pin]) for pin in sorted(pins) if self.is_input(master, pin)]
            missing = [n for _, n in inputs if n not in self.ids]
            if missing and net not in on_stack:
                on_stack.add(net)
                stack.extend(missing)
                continue
            if missing:
                raise SystemExit(f"eco_cones: a combinational loop runs through {net}")
            stack.pop()
            on_stack.discard(net)
            function = function_of(master)
            if TRANSPARENT.match(function) and len(inputs) == 1:
                self.ids[net] = self.ids[inputs[0][1]]
                continue
            if SYMMETRIC.match(function):
                key = (function, out_pin, tuple(sorted(self.ids[n] for _, n in inputs)))
            else:
                key = (function, out_pin, tuple((pin, self.ids[n]) for pin, n in inputs))
            self.ids[net] = self.intern(key)
        return self.ids[start]

    def signature(self, start, functions, words):
        """Digest of the function of the cone that drives a net, over random patterns of its leaves."""
        values = self.values
        ones = numpy.full(words, 2**64 - 1, dtype=numpy.uint64)
        zero = numpy.zeros(words, dtype=numpy.uint64)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf[0] == "constant":
                    values[net] = ones if leaf[1] == "1" else zero
                else:
                    values[net] = leaf_pattern(leaf, words)
                stack.pop()
                continue
            name, out_pin = self.drivers[net]
            master, pins = self.instances[name]
            inputs = {pin: n for pin, n in pins.items() if self.is_input(master, pin)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if master not in functions or out_pin not in functions[master]:
                raise SystemExit(f"eco_cones: no function for {master}/{out_pin} in the Liberty files")
            values[net] = functions[master][out_pin]({p: values[n] for p, n in inputs.items()}, ones, zero)
        return hashlib.sha256(values[start].tobytes()).hexdigest()

    def support(self, start):
        """Digest of the set of leaves, constants aside, that the cone driving a net reads."""
        supports = self.supports
        stack = [start]
        while stack:
            net = stack[-1]
            if net in supports:
                stack.pop()
                continue
            leaf = self.leaf(net)
            if leaf is not None:
                supports[net] = frozenset() if leaf[0] == "constant" else frozenset([leaf])
                stack.pop()
                continue
            name, _ = self.drivers[net]
            master, pins = self.instances[name]
            inputs = [n for p, n in pins.items() if self.is_input(master, p)]
            missing = [n for n in inputs if n not in supports]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            supports[net] = frozenset().union(*(supports[n] for n in inputs))
        return hashlib.sha256(repr(sorted(supports[start])).encode()).hexdigest()

    def endpoints(self):
        """Every input of a flop, clock gate or register file, and every output port, with its cone's id."""
        found = {}
        for name, (master, pins) in self.instances.items():
            if BOUNDARY.match(master):
                for pin, net in pins.items():
                    if self.is_input(master, pin):
                        found[(register_key(name), pin)] = self.net_id(net)
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = self.net_id(port)
        return found

    def cone(self, nets, reuse=lambda net: False):
        """Logic cells that drive the given nets, up to the cones' leaves and the nets that reuse takes."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or self.leaf(net) is not None or reuse(net):
                continue
            seen.add(net)
            name, _ = self.drivers[net]
            cells.add(name)
            master, pins = self.instances[name]
            stack.extend(n for p, n in pins.items() if self.is_input(master, p))
        return cells


def group_of(endpoint):
    """Register or port name without its bit and the flop suffix, for the report."""
    name, pin = endpoint
    if name == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    return re.sub(r"\[\d+\]$", "", re.sub(r"g_bank\[\d+\]", "g_bank[*]", name)) + "/" + re.sub(r"\[\d+\]$", "", pin)


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\;{}\"]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty with the cells' functions")
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random patterns a leaf")
    parser.add_argument("--layout", help="the netlist of the layout, whose nets the new cones may reuse")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--json", required=True, help="the patch and its figures")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists for the layout script")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    table = {}
    old = Netlist(args.old, lef_pins, table)
    new = Netlist(args.new, lef_pins, table)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    # Synthesis of the whole block again restructures logic far from the change, so a cone whose structure
    # differs is taken as changed only where its function over random patterns of its leaves differs too.
    # The equivalence check of the finished layout proves what this sorts.
    functions = read_functions(args.lib)
    restructured = sorted(e for e in old_ends.keys() & new_ends.keys() if old_ends[e] != new_ends[e])

    def cone_net(netlist, boundary, endpoint):
        key, pin = endpoint
        return pin if key == "port" else netlist.instances[boundary[key]][1][pin]

    old_boundary = {register_key(n): n for n, (m, _) in old.instances.items() if BOUNDARY.match(m)}
    new_boundary = {register_key(n): n for n, (m, _) in new.instances.items() if BOUNDARY.match(m)}
    changed = [e for e in restructured
               if old.signature(cone_net(old, old_boundary, e), functions, args.words)
               != new.signature(cone_net(new, new_boundary, e), functions, args.words)]
    added = sorted(new_ends.keys() - old_ends.keys())
    removed = sorted(old_ends.keys() - new_ends.keys())
    added_cells = sorted(new_boundary[k] for k in new_boundary.keys() - old_boundary.keys())
    removed_cells = sorted(old_boundary[k] for k in old_boundary.keys() - new_boundary.keys())
    # The layout keeps release 1.0's names until the patch renames a register whose flop kind changed, and a new
    # register takes the new netlist's name.
    layout_name = {**{k: n for k, n in new_boundary.items()}, **old_boundary}
    renames = sorted((old_boundary[k], new_boundary[k]) for k in old_boundary.keys() & new_boundary.keys()
                     if old_boundary[k] != new_boundary[k])
    for name in added_cells:
        if not new.instances[name][0].startswith("DFF"):
            raise SystemExit(f"eco_cones: the new netlist adds {name}, a {new.instances[name][0]}; only flops are handled")
    if removed_cells:
        raise SystemExit(f"eco_cones: the new netlist drops {', '.join(removed_cells[:5])}, which is not handled")

    # Clock pins of registers that stay must keep their gate: the layout's tree is not rebuilt.
    clock_changes = [e for e in changed if e[0] != "port" and e[1] in ("CLK", "wclk", "rclk")]
    if clock_changes:
        raise SystemExit(f"eco_cones: clock pins change: {clock_changes[:5]}")

    # the new cones
    targets = changed + [e for e in added if e[1] != "CLK"]
    root_nets = {}
    for key, pin in targets:
        root_nets[(key, pin)] = pin if key == "port" else new.instances[new_boundary[key]][1][pin]
    # Nets of the layout that already carry a function of the new cones are taken as they are, so that the patch
    # brings only the logic that is new. A leaf's own function is left to the leaf.
    reused = {}
    if args.layout:
        layout = Netlist(args.layout, lef_pins, table)
        leaf_signatures = set()
        layout_nets = {}
        # A net is taken only for the same function of the same leaves. Random patterns alone matched a wide
        # OR of counters in the configuration unit, constant 1 over every pattern, to a gate of a bank's new
        # cone (trial e2): functions that are constant over the patterns are never taken.
        words_ones = numpy.full(args.words, 2**64 - 1, dtype=numpy.uint64).tobytes()
        words_zero = numpy.zeros(args.words, dtype=numpy.uint64).tobytes()

        def constant(value):
            return value.tobytes() in (words_ones, words_zero)

        for net, (name, pin) in layout.drivers.items():
            if layout.leaf(net) is not None:
                continue
            master = layout.instances[name][0]
            if not re.match(r"^[A-Z]", master) or function_of(master) in TIE:
                continue
            signature = layout.signature(net, functions, args.words)
            if constant(layout.values[net]):
                continue
            layout_nets.setdefault((signature, layout.support(net)), (name, pin))
        layout_complements = {}
        for net, value in layout.values.items():
            if layout.leaf(net) is not None:
                leaf_signatures.add(hashlib.sha256(value.tobytes()).hexdigest())
            elif net in layout.drivers and not constant(value):
                key = (hashlib.sha256((~value).tobytes()).hexdigest(), layout.support(net))
                layout_complements.setdefault(key, layout.drivers[net])
        layout.values.clear()
        layout.supports.clear()

        def reuse(net):
            if net in reused:
                return True
            if new.leaf(net) is not None:
                return False
            signature = new.signature(net, functions, args.words)
            if signature in leaf_signatures or constant(new.values[net]):
                return False
            key = (signature, new.support(net))
            if key in layout_nets:
                name, pin = layout_nets[key]
                reused[net] = f"b:{name}/{pin}"
                return True
            # the complement of a net of the layout, through one new inverter
            if key in layout_complements and net in new.drivers and \
                    function_of(new.instances[new.drivers[net][0]][0]) != "INV":
                name, pin = layout_complements[key]
                reused[net] = f"i:{name}/{pin}"
                return True
            return False
    else:
        def reuse(net):
            return False
    cells = sorted(new.cone(set(root_nets.values()), reuse))

    def token(net):
        if net in reused:
            return reused[net]
        leaf = new.leaf(net)
        if leaf is None:
            return "n:" + args.prefix + "net" + re.sub(r"\W", "_", net).strip("_")
        kind = leaf[0]
        if kind == "constant":
            return "c:" + leaf[1]
        if kind == "port":
            return "p:" + leaf[1]
        if kind == "boundary":
            return f"b:{layout_name[leaf[1]]}/{leaf[2]}"
        raise SystemExit(f"eco_cones: {net} has no driver in the new netlist")

    patch_cells = []
    for name in cells:
        master, pins = new.instances[name]
        patch_cells.append({"name": args.prefix + re.sub(r"\W", "_", name).strip("_"), "master": master,
                            "source": name, "pins": {pin: token(net) for pin, net in sorted(pins.items())}})
    hookups = [{"inst": layout_name.get(key, key), "pin": pin, "net": token(net)}
               for (key, pin), net in sorted(root_nets.items())]
    registers = []
    for name in added_cells:
        master, pins = new.instances[name]
        clock = new.leaf(pins["CLK"])
        registers.append({"name": name, "master": master,
                          "clock": clock[1] if clock[0] == "boundary" else clock[1]})

    groups = {}
    for endpoint in changed:
        groups[group_of(endpoint)] = groups.get(group_of(endpoint), 0) + 1
    added_groups = {}
    for endpoint in added:
        added_groups[group_of(endpoint)] = added_groups.get(group_of(endpoint), 0) + 1
    figures = {
        "old_cells": len(old.instances), "new_cells": len(new.instances),
        "endpoints": len(new_ends), "restructured_endpoints": len(restructured), "changed_endpoints": len(changed),
        "changed_registers": len({e[0] for e in changed if e[0] != "port" and
                                  old.instances[layout_name[e[0]]][0].startswith("DFF")}),
        "changed_macro_inputs": sum(1 for e in changed if e[0] != "port" and
                                    old.instances[layout_name[e[0]]][0].startswith("fakeregfile")),
        "changed_gate_inputs": sum(1 for e in changed if e[0] != "port" and
                                   old.instances[layout_name[e[0]]][0].startswith("ICG")),
        "changed_ports": sum(1 for e in changed if e[0] == "port"),
        "added_registers": len(added_cells), "removed_endpoints": len(removed), "cone_cells": len(patch_cells),
        "renamed_registers": len(renames), "reused_nets": len(reused), "inverted_nets": sum(1 for t in reused.values() if t.startswith("i:")),
    }
    Path(args.json).write_text(json.dumps({"figures": figures, "changed": groups, "added": added_groups,
                                           "registers": registers, "renames": renames, "cells": patch_cells,
                                           "hookups": hookups},
                                          indent=1) + "\n")

    with open(args.tcl, "w") as out:
        out.write("# Patch of a functional ECO, written by scripts/eco_cones.py from the two synthesized netlists\n")
        out.write("set eco_registers {\n")
        for register in registers:
            out.write(f"  {{{tcl_word(register['name'])} {register['master']} {tcl_word(register['clock'])}}}\n")
        out.write("}\nset eco_cells {\n")
        for cell in patch_cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in cell["pins"].items())
            out.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        out.write("}\nset eco_renames {\n")
        for old_name, new_name in renames:
            out.write(f"  {{{tcl_word(old_name)} {tcl_word(new_name)}}}\n")
        out.write("}\nset eco_hookups {\n")
        for hookup in hookups:
            out.write(f"  {{{tcl_word(hookup['inst'])} {tcl_word(hookup['pin'])} {tcl_word(hookup['net'])}}}\n")
        out.write("}\n")

    print(f"eco_cones: {figures['endpoints']} endpoints, {figures['restructured_endpoints']} of other structure, "
          f"{figures['changed_endpoints']} of them changed in function "
          f"({figures['changed_registers']} registers, {figures['changed_gate_inputs']} clock gate enables, "
          f"{figures['changed_macro_inputs']} macro inputs, "
          f"{figures['changed_ports']} ports), {figures['added_registers']} registers added, "
          f"{figures['renamed_registers']} renamed, "
          f"{figures['cone_cells']} cells in the new cones, {figures['reused_nets']} nets of the layout reused "
          f"({figures['inverted_nets']} through an inverter)")
    for group, count in sorted(groups.items()):
        print(f"eco_cones: changed {count:5d}  {group}")
    for group, count in sorted(added_groups.items()):
        print(f"eco_cones: added   {count:5d}  {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
