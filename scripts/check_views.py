#!/usr/bin/env python3
"""Hand-off views of l2pf against the routed layout: LEF abstract, timing views and insertion reports."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from scan_shift import CheckError, Netlist, model_files, read_models, simulated_master

FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")
TIE = re.compile(r"TIE(HI|LO)")
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
SINK_ROW = re.compile(r"^\s*-?\d+(\.\d+)?\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
# x' = a x + b y, y' = c x + d y
ORIENTATIONS = {"N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def listing(names, limit=8):
    """Names with bus bits folded into ranges, cfg_in_data[7:4] for four bits."""
    parts, buses = [], {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            parts.append(name)
    parts.sort()
    for base, bits in sorted(buses.items()):
        runs = []
        for bit in sorted(bits):
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts += [f"{base}[{low}]" if low == high else f"{base}[{high}:{low}]" for low, high in runs]
    more = f" and {len(parts) - limit} more" if len(parts) > limit else ""
    return ", ".join(parts[:limit]) + more


def expand(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


# DEF
def read_def(path):
    """Design name, units, die box and {pin: (direction, use, sorted shapes)} with shapes in absolute DEF units."""
    design = units = die = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if body or words[:1] == ["PINS"]:
                if words[:2] == ["END", "PINS"]:
                    break
                body.append(line)
            elif words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = set(points[0::2]), set(points[1::2])
                if len(points) not in (4, 8) or len(xs) != 2 or len(ys) != 2:
                    raise CheckError(f"{path}: DIEAREA is not a rectangle")
                die = (min(xs), min(ys), max(xs), max(ys))
    if not body or None in (design, units, die):
        raise CheckError(f"{path}: DESIGN, UNITS, DIEAREA or PINS missing")
    count = int(body[0].split()[1])

    pins = {}
    for statement in " ".join(body[1:]).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise CheckError(f"{path}: unparsed pin statement '{statement.strip()[:60]}'")
        name = tokens[1]
        direction, use = None, "SIGNAL"
        ports = [([], None)]
        lead, *options = " ".join(tokens[2:]).split("+")
        if lead.strip():
            raise CheckError(f"{path}: pin {name}: unparsed '{lead.strip()}'")
        for option in options:
            words = option.split()
            key, arguments = words[0], words[1:]
            points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", option)]
            if key == "DIRECTION":
                direction = arguments[0]
            elif key == "USE":
                use = arguments[0]
            elif key == "PORT":
                ports.append(([], None))
            elif key == "LAYER":
                if len(points) != 2:
                    raise CheckError(f"{path}: pin {name}: unparsed LAYER '{option.strip()}'")
                ports[-1][0].append((arguments[0], points))
            elif key in ("PLACED", "FIXED", "COVER"):
                if len(points) != 1 or arguments[-1] not in ORIENTATIONS:
                    raise CheckError(f"{path}: pin {name}: unparsed placement '{option.strip()}'")
                ports[-1] = (ports[-1][0], (points[0], arguments[-1]))
            elif key in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: pin {name} has a {key}, which this check does not read")
        shapes = []
        for port_shapes, placement in ports:
            if port_shapes and placement is None:
                raise CheckError(f"{path}: pin {name} has a port that is not placed")
            for layer, corners in port_shapes:
                (x, y), orientation = placement
                a, b, c, d = ORIENTATIONS[orientation]
                moved = [(x + a * px + b * py, y + c * px + d * py) for px, py in corners]
                xs, ys = [p[0] for p in moved], [p[1] for p in moved]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shapes")
        pins[name] = (direction, use, sorted(shapes))
    if len(pins) != count:
        raise CheckError(f"{path}: PINS {count} but {len(pins)} pins read")
    return design, units, die, pins


# LEF
def lef_tokens(text):
    return re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text))


def read_lef(path, design, units):
    """Size, origin, pins as {name: (direction, use, sorted shapes)} and obstructions, in DEF units."""
    tokens = lef_tokens(Path(path).read_text())
    starts = [index for index in range(len(tokens) - 1) if tokens[index:index + 2] == ["MACRO", design]]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} MACRO {design} found, one expected")
    index = starts[0] + 2
    size, origin, pins, obstructions = None, (0, 0), {}, []

    def scale(value):
        return round(float(value) * units)

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words, index = tokens[index:end], end + 1
        return words

    def shapes():
        nonlocal index
        layer, found = None, []
        while tokens[index] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [scale(word) for word in words[1:] if word != "MASK"][-4:]
                if layer is None or len(words) not in (5, 7):
                    raise CheckError(f"{path}: unparsed '{' '.join(words)}'")
                found.append((layer, min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                              max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            elif words[0] in ("POLYGON", "VIA"):
                raise CheckError(f"{path}: a {words[0]} in a port or obstruction, which this check does not read")
        index += 1
        return found

    while tokens[index:index + 2] != ["END", design]:
        keyword = tokens[index]
        if keyword == "PIN":
            name, direction, use, found = tokens[index + 1], None, "SIGNAL", []
            index += 2
            while tokens[index:index + 2] != ["END", name]:
                if tokens[index] == "PORT":
                    index += 1
                    found += shapes()
                    continue
                words = statement()
                if words[0] == "DIRECTION":
                    direction = words[1]
                elif words[0] == "USE":
                    use = words[1]
            index += 2
            pins[name] = (direction, use, sorted(found))
        elif keyword == "OBS":
            index += 1
            obstructions += shapes()
        else:
            words = statement()
            if words[0] == "SIZE":
                size = (scale(words[1]), scale(words[3]))
            elif words[0] == "ORIGIN":
                origin = (scale(words[1]), scale(words[2]))
    if size is None:
        raise CheckError(f"{path}: no SIZE")
    return size, origin, pins, obstructions


def covers(rectangles, width, height):
    xs = sorted({0, width} | {min(max(x, 0), width) for rectangle in rectangles for x in rectangle[0::2]})
    for left, right in zip(xs, xs[1:]):
        reach = 0
        for bottom, top in sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right):
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < height:
            return False
    return True


def check_lef(verdict, lef_path, layout):
    design, units, die, def_pins = layout
    size, origin, lef_pins, obstructions = read_lef(lef_path, design, units)
    micron = lambda value: f"{value / units:g}"
    die_size = (die[2] - die[0], die[3] - die[1])
    verdict("lef size", [] if size == die_size else ["differs from the DEF"],
            f"SIZE {micron(size[0])} x {micron(size[1])} um, DIEAREA {micron(die_size[0])} x {micron(die_size[1])} um")

    # DEF shapes in the macro's own frame
    shift_x, shift_y = die[0] + origin[0], die[1] + origin[1]
    problems = {"missing from the LEF": [], "not in the DEF": [], "direction differs": [],
                "layer or rectangles differ": []}
    for name, (direction, use, shapes) in def_pins.items():
        if name not in lef_pins:
            problems["missing from the LEF"].append(name)
            continue
        lef_direction, _, lef_shapes = lef_pins[name]
        if lef_direction != direction:
            problems["direction differs"].append(f"{name} ({direction}, LEF {lef_direction})")
        local = sorted((layer, x1 - shift_x, y1 - shift_y, x2 - shift_x, y2 - shift_y)
                       for layer, x1, y1, x2, y2 in shapes)
        if local != lef_shapes:
            problems["layer or rectangles differ"].append(name)
    problems["not in the DEF"] = sorted(set(lef_pins) - set(def_pins))
    shapes = sum(len(pin[2]) for pin in def_pins.values())
    verdict("lef pins", [f"{kind}: {listing(names)}" for kind, names in problems.items() if names],
            f"{len(def_pins)} DEF pins against {len(lef_pins)} LEF pins, {shapes} rectangles compared")

    supplies = {name: pin for name, pin in lef_pins.items() if pin[1] in ("POWER", "GROUND")}
    def_supplies = sorted(name for name, pin in def_pins.items() if pin[1] in ("POWER", "GROUND"))
    stray = sorted(name for name, pin in supplies.items() if any(shape[0] != SUPPLY_LAYER for shape in pin[2]))
    uses = {pin[1] for pin in supplies.values()}
    problems = [f"off {SUPPLY_LAYER}: {listing(stray)}"] if stray else []
    if uses != {"POWER", "GROUND"}:
        problems.append(f"power and ground pins expected, found {listing(uses) or 'none'}")
    verdict("lef supplies", problems, f"{listing(supplies)} with {sum(len(pin[2]) for pin in supplies.values())} "
            f"rectangles on {SUPPLY_LAYER}, DEF supplies {listing(def_supplies)}")

    open_layers = [layer for layer in OBSTRUCTED
                   if not covers([shape[1:] for shape in obstructions if shape[0] == layer], *size)]
    verdict("lef obstructions", [f"outline not covered on {', '.join(open_layers)}"] if open_layers else [],
            f"{len(obstructions)} rectangles, {OBSTRUCTED[0]} to {OBSTRUCTED[-1]} checked")


# Liberty
LIBERTY_TOKEN = re.compile(r'(?P<skip>\s+|\\\r?\n|/\*.*?\*/)|(?P<string>"(?:[^"\\]|\\.)*")'
                           r'|(?P<word>[^\s(){}:;,"\\]+)|(?P<punct>[(){}:;,])|(?P<bad>.)', re.DOTALL)


class Group:
    def __init__(self, kind, names, start):
        self.kind, self.names, self.start, self.end = kind, names, start, None
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = Path(path).read_text()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind, value = match.lastgroup, match.group()
        if kind == "bad":
            raise CheckError(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: cannot parse {value!r}")
        if kind != "skip":
            tokens.append((kind, value.strip('"') if kind == "string" else value, match.start(), match.end()))
    tokens.append(("end", "", len(text), len(text)))

    def punct(index, value):
        return tokens[index][0] == "punct" and tokens[index][1] == value

    def fail(index, message):
        raise CheckError(f"{path}:{text.count(chr(10), 0, tokens[index][2]) + 1}: {message}")

    stack = [Group("file", [], 0)]
    index = 0
    while tokens[index][0] != "end":
        kind, name, start, end = tokens[index]
        if punct(index, "}") and len(stack) > 1:
            stack.pop().end = end
            index += 1
        elif kind == "punct":
            fail(index, f"unexpected {name!r}")
        elif punct(index + 1, ":"):
            stack[-1].attributes[name] = tokens[index + 2][1]
            index += 3 + punct(index + 3, ";")
        elif punct(index + 1, "("):
            arguments = []
            index += 2
            while not punct(index, ")"):
                if tokens[index][0] == "end":
                    fail(index, "unclosed (")
                if not punct(index, ","):
                    arguments.append(tokens[index][1])
                index += 1
            index += 1
            if punct(index, "{"):
                group = Group(name, arguments, start)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[name] = arguments
                index += punct(index, ";")
        else:
            fail(index, f"unparsed statement at {name!r}")
    if len(stack) != 1:
        fail(index, "unclosed group")
    return stack[0]


def clock_arcs(group, clock):
    return Counter(timing.attributes.get("timing_type", "combinational") for timing in group.find("timing")
                   if clock in timing.attributes.get("related_pin", "").split())


def liberty_cell(path, design):
    libraries = read_liberty(path).find("library")
    cells = [cell for library in libraries for cell in library.find("cell") if cell.names == [design]]
    if len(libraries) != 1 or len(cells) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries and {len(cells)} cells {design}, one of each expected")
    return libraries[0], cells[0]


def liberty_pins(library, cell, clock):
    """{bit: (direction, clock attribute, Counter of arc types from the clock)}, bus bits expanded."""
    types = {group.names[0]: group for group in library.find("type") + cell.find("type")}
    pins = {}
    for pin in cell.find("pin"):
        for name in pin.names:
            for bit in expand(name):
                pins[bit] = (pin.attributes.get("direction"), pin.attributes.get("clock"), clock_arcs(pin, clock))
    for bus in cell.find("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise CheckError(f"bus {bus.names[0]} has no type")
        name = bus.names[0]
        bus_arcs = clock_arcs(bus, clock)
        bits = expand(f"{name}[{bus_type.attributes['bit_from']}:{bus_type.attributes['bit_to']}]")
        for bit in bits:
            pins[bit] = (bus.attributes.get("direction"), None, bus_arcs)
        for pin in bus.find("pin"):
            for bit in [bit for pin_name in pin.names for bit in expand(pin_name)]:
                if bit not in bits:
                    raise CheckError(f"pin {bit} lies outside bus {name}")
                pins[bit] = (pin.attributes.get("direction", pins[bit][0]), pin.attributes.get("clock"),
                             clock_arcs(pin, clock) + bus_arcs)
    return pins


def check_liberty(verdict, corner, path, layout, facts, clock):
    design, _, _, def_pins = layout
    library, cell = liberty_cell(path, design)
    pins = liberty_pins(library, cell, clock)
    supplies = {pin.names[0]: pin.attributes.get("pg_type") for pin in cell.find("pg_pin")}
    signals = {name: pin for name, pin in def_pins.items() if pin[1] not in ("POWER", "GROUND")}

    problems = []
    missing = sorted(set(signals) - set(pins))
    extra = sorted(set(pins) - set(signals))
    turned = sorted(f"{name} ({pins[name][0]})" for name in signals
                    if name in pins and (pins[name][0] or "").upper() != signals[name][0])
    wrong_supplies = sorted(name for name, pin in def_pins.items() if pin[1] in ("POWER", "GROUND")
                            and supplies.get(name) != f"primary_{pin[1].lower()}")
    for kind, names in (("missing", missing), ("not in the DEF", extra), ("direction differs", turned),
                        ("supply missing or of another pg_type", wrong_supplies)):
        if names:
            problems.append(f"{kind}: {listing(names)}")
    verdict(f"lib {corner} ports", problems, f"{len(signals)} pins and {len(def_pins) - len(signals)} supplies "
            f"of the DEF against {len(pins)} pins and {len(supplies)} pg_pins")

    is_clock = pins.get(clock, (None, None))[1] == "true"
    verdict(f"lib {corner} clock", [] if is_clock else [f"{clock} is not a clock pin"], f"{clock} checked")

    unread, missing, arcs = [], [], Counter()
    inputs = [name for name, pin in signals.items() if pin[0] == "INPUT" and name != clock and name in pins]
    for name in inputs:
        found = pins[name][2]
        arcs.update({kind: found[kind] for kind in ("setup_rising", "hold_rising")})
        if name not in facts["read"]:
            unread.append(name)
        elif not (found["setup_rising"] and found["hold_rising"]):
            missing.append(name)
    figure = (f"{len(inputs) - len(unread)} read inputs besides {clock} with {arcs['setup_rising']} setup_rising "
              f"and {arcs['hold_rising']} hold_rising arcs from {clock}, {len(unread)} unread"
              + (f": {listing(unread)}" if unread else ""))
    verdict(f"lib {corner} inputs", [f"no setup_rising or hold_rising arc from {clock}: {listing(missing)}"]
            if missing else [], figure)

    constant, missing, count = [], [], 0
    outputs = [name for name, pin in signals.items() if pin[0] == "OUTPUT" and name in pins]
    for name in outputs:
        edges = pins[name][2]["rising_edge"]
        count += edges
        if name in facts["constant"]:
            constant.append(name)
        elif not edges:
            missing.append(name)
    verdict(f"lib {corner} outputs", [f"no rising_edge arc from {clock}: {listing(missing)}"] if missing else [],
            f"{len(outputs)} outputs with {count} rising_edge arcs from {clock}, {len(constant)} driven by a "
            f"constant" + (f": {listing(constant)}" if constant else ""))


# netlist
def netlist_facts(netlist_path, models, clock_pins):
    """Inputs read by a cell, outputs tied to a constant, and the clock sinks."""
    netlist = Netlist(netlist_path)
    loads, drivers, sinks, flops = set(), {}, Counter(), 0
    for instance in netlist.instances.values():
        ports = models.get(simulated_master(instance.master))
        if ports is None:
            raise CheckError(f"{netlist_path}: no model of {instance.master}")
        for pin, nets in instance.pins.items():
            if pin not in ports:
                raise CheckError(f"{netlist_path}: {instance.name}: {instance.master} has no pin {pin}")
            if ports[pin] == "output":
                drivers.update((net, instance.master) for net in nets)
            else:
                loads.update(nets)
        name = instance.name.lstrip("\\")
        if FLOP.match(instance.master):
            sinks[f"{name}/CLK"] += 1
            flops += 1
        elif instance.master in clock_pins:
            sinks.update(f"{name}/{pin}" for pin in clock_pins[instance.master])
        elif instance.master.startswith("fakeregfile"):
            raise CheckError(f"no view gives the clock pins of {instance.master}")

    outputs = {bit for port, (direction, _) in netlist.ports.items() if direction == "output"
               for bit in netlist.bits(port)}
    read = loads | outputs
    sources = dict(netlist.assigns)
    for _ in netlist.assigns:
        read |= {right for left, right in netlist.assigns if left in read}
    constant = set()
    for bit in outputs:
        net = bit
        for _ in range(len(sources) + 1):
            net = sources.get(net, net)
        if net.startswith("const:") or TIE.match(drivers.get(net, "")):
            constant.add(bit)
    return {"read": read, "constant": constant, "sinks": sinks, "flops": flops}


def register_file_clocks(paths):
    clocks = {}
    for path in paths:
        for library in read_liberty(path).find("library"):
            for cell in library.find("cell"):
                pins = [pin for pin in cell.find("pin") if pin.attributes.get("clock") == "true"]
                clocks[cell.names[0]] = [pin.names[0] for pin in pins]
    if not clocks or not all(clocks.values()):
        raise CheckError(f"register-file views without clock pins among {', '.join(paths)}")
    return clocks


# insertion reports
def report_pins(path):
    lines = Path(path).read_text().splitlines()
    header = next((index for index, line in enumerate(lines) if line.split() == ["arrival", "kind", "cell", "pin"]),
                  None)
    if header is None or not lines[header + 1].startswith("---"):
        raise CheckError(f"{path} has no per-pin table")
    rows = []
    for line in lines[header + 2:]:
        if not line.strip():
            break
        match = SINK_ROW.match(line)
        if not match:
            raise CheckError(f"{path}: unparsed row '{line}'")
        rows.append(match.group(2, 4))
    if not rows:
        raise CheckError(f"{path}: the per-pin table is empty")
    return lines, header, rows


def check_insertion(verdict, corner, path, facts):
    _, _, rows = report_pins(path)
    reported = Counter(pin for _, pin in rows)
    sinks = facts["sinks"]
    flops = facts["flops"]
    problems = []
    for kind, names in (("missing from the report", sinks.keys() - reported.keys()),
                        ("not a sink of the netlist", reported.keys() - sinks.keys()),
                        ("listed twice", [pin for pin, count in reported.items() if count > 1])):
        if names:
            problems.append(f"{len(names)} {kind}: {listing(names)}")
    verdict(f"insertion {corner} sinks", problems, f"{len(rows)} report pins against {len(sinks)} netlist sinks "
            f"({flops} flop CLK, {len(sinks) - flops} register-file clock)")


# self-test faults
def plant(args):
    text = Path(args.view).read_text()
    if args.fault == "moved-pin":
        block = re.search(rf"^\s*PIN {re.escape(args.pin)}\n(.*?)^\s*END {re.escape(args.pin)}\n", text, re.M | re.S)
        if block is None:
            raise CheckError(f"{args.view} has no pin {args.pin}")
        layer = re.search(r"LAYER (\S+) ;", block.group(1)).group(1)
        technology = Path(args.tech_lef).read_text()
        rules = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", technology, re.M | re.S).group(1)
        pitch = float(re.search(r"PITCH ([\d.]+)", rules).group(1))
        horizontal = re.search(r"DIRECTION (\w+)", rules).group(1) == "HORIZONTAL"

        def move(match):
            values = [float(value) for value in match.group(2).split()]
            values = [value + pitch * (index % 2 == horizontal) for index, value in enumerate(values)]
            return match.group(1) + " ".join(f"{round(value, 4):g}" for value in values) + " ;"

        moved = re.sub(r"(RECT\s+)([-\d. ]+?)\s*;", move, block.group(1))
        text = text[:block.start(1)] + moved + text[block.end(1):]
        message = f"moves {args.pin} by one {layer} track ({pitch:g} um)"
    elif args.fault == "no-arcs":
        library, cell = liberty_cell(args.view, args.design)
        groups = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        pins = [pin for pin in groups if args.pin in pin.names]
        if not pins:
            raise CheckError(f"{args.view} has no pin {args.pin}")
        removed = [timing for timing in pins[0].find("timing") if args.clock in
                   timing.attributes.get("related_pin", "").split()
                   and timing.attributes.get("timing_type") in ("setup_rising", "hold_rising")]
        if not removed:
            raise CheckError(f"{args.pin} has no setup or hold arc to remove")
        for timing in sorted(removed, key=lambda group: group.start, reverse=True):
            text = text[:timing.start] + text[timing.end:]
        message = f"drops the {len(removed)} setup and hold arcs of {args.pin}"
    else:
        lines, header, rows = report_pins(args.view)
        row = next((index for index, (kind, _) in enumerate(rows) if kind == "macro"), None)
        if row is None:
            raise CheckError(f"{args.view} lists no register-file pin")
        del lines[header + 2 + row]
        text = "\n".join(lines) + "\n"
        message = f"leaves out {rows[row][1]}"
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"check_views: {args.output} {message}")


def check(args):
    failed = False

    def verdict(item, problems, figure):
        nonlocal failed
        failed = failed or bool(problems)
        print(f"{item}: " + (f"FAIL, {'; '.join(problems)}; {figure}" if problems else f"PASS, {figure}"))

    def attempt(item, function, *arguments):
        try:
            if any(argument is None for argument in arguments):
                raise CheckError("an input above could not be read")
            return function(*arguments)
        except Exception as error:
            verdict(item, [f"cannot check: {type(error).__name__}: {error}"], "nothing compared")

    layout = attempt("def", read_def, args.def_file)
    clock_pins = attempt("register-file views", register_file_clocks, args.macro_libs)
    models = attempt("cell models", lambda: read_models(model_files(args.platform) + args.macros))
    facts = attempt("netlist", netlist_facts, args.netlist, models, clock_pins)
    attempt("lef", check_lef, verdict, args.lef, layout)
    for corner, liberty, report in args.corners:
        attempt(f"lib {corner}", check_liberty, verdict, corner, liberty, layout, facts, args.clock)
        attempt(f"insertion {corner}", check_insertion, verdict, corner, report, facts)
    print(f"views: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="check the views")
    check_parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    check_parser.add_argument("--netlist", required=True, help="routed netlist")
    check_parser.add_argument("--lef", required=True, help="LEF abstract")
    check_parser.add_argument("--corner", dest="corners", nargs=3, action="append", required=True,
                              metavar=("NAME", "LIB", "REPORT"), help="corner, its Liberty view and insertion report")
    check_parser.add_argument("--platform", required=True, help="ASAP7 platform folder of the flow")
    check_parser.add_argument("--macro", dest="macros", action="append", default=[],
                              help="behavioural model of a register file")
    check_parser.add_argument("--macro-lib", dest="macro_libs", action="append", default=[],
                              help="Liberty view of a register file")
    check_parser.add_argument("--clock", default="clk")

    plant_parser = commands.add_parser("plant", help="write a copy of a view with a fault")
    plant_parser.add_argument("fault", choices=["moved-pin", "no-arcs", "lost-sink"])
    plant_parser.add_argument("view")
    plant_parser.add_argument("output")
    plant_parser.add_argument("--pin", help="pin to move or to strip of its arcs")
    plant_parser.add_argument("--tech-lef", help="technology LEF with the layer pitches")
    plant_parser.add_argument("--design", default="l2pf")
    plant_parser.add_argument("--clock", default="clk")

    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    try:
        plant(args)
    except (CheckError, OSError, AttributeError) as error:
        print(f"check_views: plant failed: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
