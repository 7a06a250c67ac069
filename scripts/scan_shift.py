#!/usr/bin/env python3
"""Scan shift check of a gate-level l2pf netlist: chain trace, then a shift simulation of all chains."""

import argparse
import glob
import os
import re
import shlex
import signal
import subprocess
import sys
import time

CHAINS = 16
SCAN_FLOP = re.compile(r"SDF[HL]x")
OTHER_FLOP = re.compile(r"(DFF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
VT_FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")
KEYWORDS = {"reg", "wire", "logic", "signed", "unsigned", "tri", "supply0", "supply1"}


class CheckError(Exception):
    pass


# tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=#])
  | (?P<bad>.)
""", re.VERBOSE | re.DOTALL)


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.DOTALL)


def tokenize(text, path, strict=True):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        kind = match.lastgroup
        if kind == "space" or (kind == "bad" and not strict):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot parse {match.group(0)!r}")
        tokens.append((kind, match.group(0), match.start()))
    return tokens


# cell and macro models
def read_models(paths):
    """Module name to {port: direction} for every module in the given files."""
    models = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            name, body = match.groups()
            if name in models:
                continue
            ports = {}
            direction = None
            for kind, value, _ in tokenize(body, path, strict=False):
                if value in ("input", "output", "inout"):
                    direction = value
                elif value in (";", ")"):
                    direction = None
                elif direction and kind == "name" and value not in KEYWORDS:
                    ports[value] = direction
            models[name] = ports
    return models


def model_files(platform):
    stdcell = os.path.join(platform, "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
    # empty.v holds the tap, filler and decap cells. dff.v is left out because it redefines the kit's flops.
    files.append(os.path.join(stdcell, "empty.v"))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"cell models: {path} is missing")
    if len(files) < 6:
        raise CheckError(f"cell models: only {len(files)} files in {stdcell}")
    return files


def simulated_master(master):
    return VT_FLAVOUR.sub("_ASAP7_75t_R", master)


# netlist
class Instance:
    def __init__(self, master, name, position):
        self.master = master
        self.name = name
        self.position = position
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.order = []
        self.assigns = []
        self.parse()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def parse(self):
        tokens = tokenize(self.text, self.path)
        modules = [index for index, token in enumerate(tokens) if token[1] == "module"]
        if len(modules) != 1:
            raise CheckError(f"{self.path}: {len(modules)} modules, one flat module expected")
        index = modules[0] + 1
        self.top = tokens[index][1]
        while tokens[index][1] != ";":
            index += 1
        index += 1
        self.tokens = tokens
        while True:
            if index >= len(tokens):
                raise CheckError(f"{self.path}: no endmodule")
            kind, value, position = tokens[index]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                index = self.declaration(index)
            elif value == "assign":
                index = self.assign(index)
            elif kind in ("name", "escaped"):
                index = self.instance(index)
            else:
                self.fail(position, f"unexpected {value!r}")

    def expect(self, index, value):
        if self.tokens[index][1] != value:
            self.fail(self.tokens[index][2], f"{value!r} expected, found {self.tokens[index][1]!r}")
        return index + 1

    def declaration(self, index):
        direction = self.tokens[index][1]
        index += 1
        width = None
        if self.tokens[index][1] == "[":
            high, low = int(self.tokens[index + 1][1]), int(self.tokens[index + 3][1])
            index = self.expect(index + 4, "]")
            width = (high, low)
        while True:
            kind, value, position = self.tokens[index]
            if kind not in ("name", "escaped"):
                self.fail(position, f"net name expected, found {value!r}")
            self.widths[value] = width
            if direction != "wire":
                self.ports[value] = (direction, width)
            index += 1
            if self.tokens[index][1] == ";":
                return index + 1
            index = self.expect(index, ",")

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, index):
        """One connection: a list of bit keys, most significant first, and the index after it."""
        kind, value, position = self.tokens[index]
        if value == "{":
            result = []
            index += 1
            while True:
                part, index = self.expression(index)
                result += part
                if self.tokens[index][1] == "}":
                    return result, index + 1
                index = self.expect(index, ",")
        if kind == "number":
            size = re.match(r"(\d*)'", value)
            count = int(size.group(1)) if size and size.group(1) else 1
            return [f"const:{value}"] * count, index + 1
        if kind not in ("name", "escaped"):
            self.fail(position, f"net expected, found {value!r}")
        index += 1
        if self.tokens[index][1] == "[":
            first = int(self.tokens[index + 1][1])
            if self.tokens[index + 2][1] == ":":
                last = int(self.tokens[index + 3][1])
                index = self.expect(index + 4, "]")
                step = -1 if first >= last else 1
                return [f"{value}[{bit}]" for bit in range(first, last + step, step)], index
            index = self.expect(index + 2, "]")
            return [f"{value}[{first}]"], index
        return self.bits(value), index

    def assign(self, index):
        left, index = self.expression(index + 1)
        index = self.expect(index, "=")
        right, index = self.expression(index)
        if len(left) != len(right):
            self.fail(self.tokens[index][2], "assign of unequal widths")
        self.assigns += list(zip(left, right))
        return self.expect(index, ";")

    def instance(self, index):
        master_token = self.tokens[index]
        master = master_token[1]
        index += 1
        if self.tokens[index][1] == "#":
            self.fail(self.tokens[index][2], "parameters on an instance are not expected in a netlist")
        name = self.tokens[index][1]
        if name in self.instances:
            self.fail(self.tokens[index][2], f"instance {name} twice")
        instance = Instance(master, name, master_token[2])
        index = self.expect(index + 1, "(")
        while self.tokens[index][1] != ")":
            index = self.expect(index, ".")
            pin = self.tokens[index][1]
            index = self.expect(index + 1, "(")
            start = self.tokens[index][2]
            if self.tokens[index][1] == ")":
                nets = []
            else:
                nets, index = self.expression(index)
            instance.spans[pin] = (start, self.tokens[index][2])
            instance.pins[pin] = nets
            index = self.expect(index, ")")
            if self.tokens[index][1] == ",":
                index += 1
        index = self.expect(index + 1, ";")
        self.instances[name] = instance
        self.order.append(name)
        return index


# chain trace
class Trace:
    def __init__(self, netlist, models, scan_in, scan_out, scan_en):
        self.netlist = netlist
        self.models = models
        self.errors = []
        self.drivers = {}
        for port, (direction, _) in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits(port):
                    self.drive(bit, ("port", bit))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))
        for instance in netlist.instances.values():
            ports = models.get(simulated_master(instance.master), {})
            for pin, nets in instance.pins.items():
                if ports.get(pin) == "output":
                    for net in nets:
                        self.drive(net, ("pin", instance.name, pin))
        self.chains = self.stitch(scan_in, scan_out)
        self.check_enables(scan_en)

    def drive(self, net, source):
        if net.startswith("const:"):
            return
        if net in self.drivers:
            self.errors.append(f"net {net} has two drivers")
        self.drivers[net] = source

    def source(self, net):
        """Walk back through buffers and inverters: (kind, name, inversions, cells passed)."""
        inversions = 0
        passed = 0
        for _ in range(10000):
            if net.startswith("const:"):
                return ("constant", net[6:], inversions, passed)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, inversions, passed)
            if driver[0] == "port":
                return ("port", driver[1], inversions, passed)
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[1]]
            master = instance.master
            inputs = [pin for pin, direction in self.models[simulated_master(master)].items() if direction == "input"]
            if (BUFFER.match(master) or INVERTER.match(master)) and len(inputs) == 1:
                inversions += bool(INVERTER.match(master))
                passed += 1
                net = instance.pins[inputs[0]][0]
                continue
            if SCAN_FLOP.match(master) and driver[2] == "QN":
                return ("flop", instance.name, inversions, passed)
            return ("cell", f"{instance.name} ({master} pin {driver[2]})", inversions, passed)
        return ("loop", net, inversions, passed)

    def stitch(self, scan_in, scan_out):
        flops = [name for name in self.netlist.order if SCAN_FLOP.match(self.netlist.instances[name].master)]
        for name in self.netlist.order:
            master = self.netlist.instances[name].master
            if OTHER_FLOP.match(master):
                self.errors.append(f"{name} is a {master}, which has no scan input and is on no chain")
        self.flop_count = len(flops)
        if not flops:
            self.errors.append("no scan flops in the netlist")

        heads = {}
        successors = {}
        path_cells = self.path_cells = {}
        for flop in flops:
            pins = self.netlist.instances[flop].pins
            if len(pins.get("SI", [])) != 1:
                self.errors.append(f"{flop}: scan input unconnected")
                continue
            kind, name, inverted, passed = self.source(pins["SI"][0])
            path_cells[flop] = (inverted, passed)
            if kind == "flop":
                successors.setdefault(name, []).append(flop)
            elif kind == "port" and name.startswith(f"{scan_in}["):
                heads.setdefault(name, []).append(flop)
            else:
                self.errors.append(f"{flop}: scan input comes from {kind} {name}")
        for flop, following in successors.items():
            if len(following) > 1:
                self.errors.append(f"{flop} feeds the scan inputs of {len(following)} flops: {', '.join(following[:3])}")

        chains = []
        placed = {}
        for chain in range(CHAINS):
            port = f"{scan_in}[{chain}]"
            starts = heads.get(port, [])
            if len(starts) != 1:
                self.errors.append(f"chain {chain}: {port} feeds {len(starts)} scan inputs")
                chains.append(None)
                continue
            order = []
            flop = starts[0]
            inverters = 0
            cells = 0
            while flop is not None:
                if flop in placed:
                    where = f"chain {placed[flop]}" if placed[flop] != chain else "this chain again (a loop)"
                    self.errors.append(f"chain {chain}: {flop} is already on {where}")
                    break
                placed[flop] = chain
                order.append(flop)
                inverters += path_cells[flop][0]
                cells += path_cells[flop][1]
                following = successors.get(flop, [])
                flop = following[0] if len(following) == 1 else None
            last = order[-1]
            out_port = f"{scan_out}[{chain}]"
            kind, name, inverted, passed = self.source(out_port)
            if kind != "flop" or name != last:
                self.errors.append(f"chain {chain}: {out_port} comes from {kind} {name}, not from the chain's last flop {last}")
            inverters += inverted
            cells += passed
            # Every stage inverts, and so does each inverter between the stages.
            chains.append({"length": len(order), "invert": (len(order) + inverters) % 2, "cells": cells,
                           "inverters": inverters, "flops": order})
        unplaced = [flop for flop in flops if flop not in placed]
        if unplaced:
            self.errors.append(f"{len(unplaced)} scan flops on no chain, {unplaced[0]} among them")
        return chains

    def check_enables(self, scan_en):
        wrong = []
        for name in self.netlist.order:
            instance = self.netlist.instances[name]
            if not (SCAN_FLOP.match(instance.master) or instance.master.startswith("ICG")):
                continue
            nets = instance.pins.get("SE", [])
            kind, source, inverted, _ = self.source(nets[0]) if len(nets) == 1 else ("open", "", 0, 0)
            if kind != "port" or source != scan_en or inverted % 2:
                wrong.append(f"{name} ({kind} {source})")
        if wrong:
            self.errors.append(f"{len(wrong)} scan or test enables not on {scan_en}: {wrong[0]}")


# simulation
def copy_for_simulation(netlist, path):
    text = netlist.text
    pieces = []
    last = 0
    for name in netlist.order:
        instance = netlist.instances[name]
        pieces.append(text[last:instance.position])
        pieces.append(simulated_master(instance.master))
        last = instance.position + len(instance.master)
    pieces.append(text[last:])
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write("".join(pieces))


def write_testbench(path, netlist, chains, cycles, seed, clock, reset, scan_en, scan_in, scan_out):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    connections = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if port == clock:
            value = "clk"
        elif port == reset:
            value = "1'b0"
        elif port == scan_en:
            value = "1'b1"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    connections = ",\n".join(connections)
    with open(path, "w") as output:
        output.write(f"""// Generated by scripts/scan_shift.py from {netlist.path}
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] history [CYCLES];
  logic [31:0] state = 32'd{seed};
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];

  {netlist.top} dut (
{connections}
  );

  // Reset is held and the functional inputs are at zero, so only the scan path moves data.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      unknown[chain] = 0;
      early[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      history[cycle] = state[CHAINS-1:0];
      scan_in = history[cycle];
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.25;

      // After edge `cycle` the chain's output shows the bit that entered LENGTH - 1 edges before.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== (history[cycle - LENGTH[chain] + 1][chain] ^ INVERT[chain])) begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end else if (cycle == LENGTH[chain] - 2 && !$isunknown(scan_out[chain])) begin
          early[chain]++;
        end
      end
      #0.25;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d length %0d compared %0d mismatched %0d unknown %0d early %0d first_bad %0d",
               chain, LENGTH[chain], compared[chain], mismatched[chain], unknown[chain], early[chain],
               first_bad[chain]);
    end
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
""")


def simulate(args, netlist, chains, models_used):
    work = args.work
    sim_netlist = os.path.join(work, "netlist.v")
    copy_for_simulation(netlist, sim_netlist)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 8
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, netlist, chains, cycles, args.seed, args.clock, args.reset, args.scan_en,
                    args.scan_in, args.scan_out)
    files = os.path.join(work, "files.f")
    with open(files, "w") as output:
        for path in models_used:
            output.write(f"-v {path}\n")
        output.write(f"{os.path.abspath(sim_netlist)}\n{os.path.abspath(testbench)}\n")

    command = [word.replace("{files}", files).replace("{top}", "scan_shift_tb") for word in shlex.split(args.sim)]
    log_path = os.path.join(work, "simulation.log")
    started = time.monotonic()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    try:
        returncode = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"simulation ran past {args.timeout} s, log {log_path}")
    seconds = time.monotonic() - started
    if returncode != 0:
        raise CheckError(f"simulator exited {returncode}, log {log_path}")

    results = {}
    done = False
    for line in open(log_path):
        match = re.match(r"SHIFT chain (\d+) length (\d+) compared (\d+) mismatched (\d+) unknown (\d+) early (\d+) "
                         r"first_bad (-?\d+)", line.strip())
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = dict(zip(["length", "compared", "mismatched", "unknown", "early", "first_bad"],
                                          values[1:]))
        elif line.startswith(f"SHIFT DONE {cycles} cycles"):
            done = True
    if not done or len(results) != CHAINS:
        raise CheckError(f"simulation log has {len(results)} of {CHAINS} chain results, log {log_path}")
    return results, cycles, seconds


# plant a fault for the self-test
def plant(args):
    netlist = Netlist(args.netlist)
    models = read_models(model_files(args.platform) + args.macros)
    trace = Trace(netlist, models, args.scan_in, args.scan_out, args.scan_en)
    if trace.errors or trace.chains[0] is None:
        raise CheckError(f"plant: the netlist must trace cleanly first: {trace.errors[0]}")
    flops = trace.chains[0]["flops"]
    first = netlist.instances[flops[len(flops) // 4]]
    second = netlist.instances[flops[len(flops) // 2]]
    if args.fault == "swap-si":
        edits = [(first, "SI", second), (second, "SI", first)]
        message = f"swapped the scan inputs of {first.name} and {second.name}"
    else:
        edits = [(first, "CLK", None)]
        message = f"tied the clock of {first.name} to 0"

    text = netlist.text
    replacements = []
    for instance, pin, other in edits:
        start, end = instance.spans[pin]
        value = text[slice(*other.spans[pin])] if other else "1'b0"
        replacements.append((start, end, value))
    for start, end, value in sorted(replacements, reverse=True):
        text = text[:start] + value + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"plant: {message}, chain 0 of {len(flops)} flops, written to {args.output}")


# check
def check(args):
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist at {args.netlist}")
    macros = [os.path.abspath(path) for path in args.macros if os.path.isfile(path)]
    if len(macros) != len(args.macros) or not macros:
        raise CheckError(f"macro models missing among {args.macros}")
    cell_files = model_files(args.platform)
    models = read_models(cell_files + macros)

    started = time.monotonic()
    netlist = Netlist(args.netlist)
    masters = {}
    for instance in netlist.instances.values():
        masters[instance.master] = masters.get(instance.master, 0) + 1
    missing = sorted(master for master in masters if simulated_master(master) not in models)
    flavours = sum(master != simulated_master(master) for master in masters)
    print(f"netlist: {len(netlist.instances)} instances of {len(masters)} masters, {flavours} of them LVT or SLVT "
          f"and simulated with the RVT model, {netlist.path}")
    if missing:
        raise CheckError(f"no model for {len(missing)} masters: {', '.join(missing[:8])}")
    for instance in netlist.instances.values():
        ports = models[simulated_master(instance.master)]
        for pin in instance.pins:
            if pin not in ports:
                raise CheckError(f"{instance.name}: {instance.master} has no pin {pin} in its model")
    for port in (args.clock, args.reset, args.scan_en, args.scan_in, args.scan_out):
        if port not in netlist.ports:
            raise CheckError(f"netlist has no port {port}")

    trace = Trace(netlist, models, args.scan_in, args.scan_out, args.scan_en)
    print(f"trace: {trace.flop_count} scan flops, {time.monotonic() - started:.0f} s")
    if trace.errors:
        for error in trace.errors[:20]:
            print(f"trace error: {error}")
        count = len(trace.errors)
        raise CheckError(f"chain trace found {count} fault{'s' if count > 1 else ''}, the first: {trace.errors[0]}")
    lengths = [chain["length"] for chain in trace.chains]
    if max(lengths) > 1.1 * min(lengths):
        raise CheckError(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than 10 %")

    results, cycles, seconds = simulate(args, netlist, trace.chains, cell_files + macros)

    failures = []
    for chain, traced in enumerate(trace.chains):
        result = results[chain]
        expected = cycles - traced["length"] + 1
        problems = []
        if result["length"] != traced["length"] or result["compared"] != expected:
            problems.append(f"compared {result['compared']} of {expected}")
        if result["mismatched"]:
            problems.append(f"{result['mismatched']} mismatches")
        if result["unknown"]:
            problems.append(f"{result['unknown']} unknown")
        if result["early"]:
            problems.append("known before the chain was filled")
        if result["first_bad"] >= 0:
            problems.append(f"first at cycle {result['first_bad']}")
        polarity = "inverted" if traced["invert"] else "true"
        path = f"{traced['cells']} buffers and inverters ({traced['inverters']} inverting)"
        verdict = "; ".join(problems) if problems else "ok"
        print(f"chain {chain:2d}: {traced['length']} flops, {path}, {polarity}, {result['compared']} bits compared, "
              f"{verdict}")
        if problems:
            failures.append(f"chain {chain} {problems[0]}")
    print(f"simulation: {cycles} shift cycles, {seconds:.0f} s")
    if failures:
        raise CheckError(f"{len(failures)} of {CHAINS} chains failed the shift, the first: {failures[0]}")
    print(f"SCAN PASS {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops")


def describe(args):
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist at {args.netlist}")
    macros = [os.path.abspath(path) for path in args.macros if os.path.isfile(path)]
    if len(macros) != len(args.macros) or not macros:
        raise CheckError(f"macro models missing among {args.macros}")
    netlist = Netlist(args.netlist)
    trace = Trace(netlist, read_models(model_files(args.platform) + macros), args.scan_in, args.scan_out, args.scan_en)
    if trace.errors:
        raise CheckError(f"chain trace found {len(trace.errors)} faults, the first: {trace.errors[0]}")

    # A stage inverts, since each flop's QN drives the next scan input, and so does each inverter between stages.
    # The polarity column gives the value that a flop holds against the bit shifted in at scan_in.
    lines = [f"Scan chains of l2pf, written by make handoff from the routed netlist {os.path.basename(args.netlist)}",
             "",
             f"Shift with {args.scan_en} at 1 and {args.clock} running at up to 100 MHz. The first flop listed is the one",
             f"next to {args.scan_in}, and a chain's last flop drives its {args.scan_out} bit. The polarity column says",
             f"whether a flop holds a bit as it entered at {args.scan_in} or its complement.",
             "",
             "chain  scan_in       scan_out       length  inverting cells  scan_out against scan_in",
             "-" * 82]
    for chain, traced in enumerate(trace.chains):
        polarity = "inverted" if traced["invert"] else "true"
        lines.append(f"{chain:5d}  {args.scan_in + f'[{chain}]':12s}  {args.scan_out + f'[{chain}]':13s}  "
                     f"{traced['length']:6d}  {traced['inverters']:15d}  {polarity}")
    for chain, traced in enumerate(trace.chains):
        lines += ["", f"chain {chain}: {args.scan_in}[{chain}] to {args.scan_out}[{chain}], {traced['length']} flops",
                  "position  polarity  flop"]
        inversions = 0
        for position, flop in enumerate(traced["flops"]):
            inversions += trace.path_cells[flop][0] + (position > 0)
            lines.append(f"{position:8d}  {'inverted' if inversions % 2 else 'true':8s}  {flop}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    lengths = [chain["length"] for chain in trace.chains]
    print(f"scan description: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {args.output}")


def main():
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    common.add_argument("--macro", dest="macros", action="append", default=[], help="behavioural model of a macro")
    common.add_argument("--clock", default="clk")
    common.add_argument("--reset", default="rst_n")
    common.add_argument("--scan-en", default="scan_en")
    common.add_argument("--scan-in", default="scan_in")
    common.add_argument("--scan-out", default="scan_out")
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check_parser = commands.add_parser("check", parents=[common], help="trace and simulate the chains")
    check_parser.add_argument("netlist")
    check_parser.add_argument("--work", required=True, help="folder for the netlist copy, testbench and log")
    check_parser.add_argument("--sim", required=True,
                              help="simulator command, with {files} for the file list and {top} for the top")
    check_parser.add_argument("--seed", type=int, default=20261)
    check_parser.add_argument("--timeout", type=int, default=3600, help="seconds")

    plant_parser = commands.add_parser("plant", parents=[common], help="write a copy of the netlist with a scan fault")
    plant_parser.add_argument("fault", choices=["swap-si", "stop-clock"])
    plant_parser.add_argument("netlist")
    plant_parser.add_argument("output")

    describe_parser = commands.add_parser("describe", parents=[common], help="write the chains' description for test")
    describe_parser.add_argument("netlist")
    describe_parser.add_argument("output")

    args = parser.parse_args()
    prefix = {"plant": "plant failed:", "describe": "describe failed:"}.get(args.command, "SCAN FAIL")
    try:
        {"plant": plant, "describe": describe, "check": check}[args.command](args)
    except CheckError as error:
        print(f"{prefix} {error}")
        return 1
    except Exception as error:
        print(f"{prefix} internal error: {type(error).__name__}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
