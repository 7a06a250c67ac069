#!/usr/bin/env python3
"""Holds a placed or routed l2pf DEF and the flow's settings to the floorplan, scan and routing-layer targets."""

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
WEST = ("train_", "squash_", "retire_")
EAST = ("l2req_", "cfg_")
SOUTH = ("clk", "rst_n", "scan_")
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
CHAINS = 16
PORT_REACH = 15
# Cells that a scan path may pass through between two flops: repair and hold buffers, and inverters. Repair also
# takes the clock inverters (CKINVDC) as plain inverters.
REPEATERS = ("BUF", "HB", "INV", "CKINV")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for lef in Path(folder, "lef").glob("*.lef"):
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# M1 pin shapes of each master in um, and the metal levels that each via joins
def read_lef_routing(folder):
    pins, vias = {}, {}
    for lef in Path(folder, "lef").glob("*.lef"):
        master = pin = via = None
        layer = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master, via = words[1], None
            elif words[0] == "VIA" and len(words) >= 2:
                via, master = words[1], None
                vias[via] = set()
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
                if via and metal_level(layer):
                    vias[via].add(metal_level(layer))
            elif words[0] == "RECT" and master and pin and layer == "M1":
                pins.setdefault(master, {}).setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
    return pins, vias


def metal_level(layer):
    if layer == "Pad":
        return 10
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def read_def(path, sizes):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "sizes": sizes}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    row_height = round(sizes[rows[0][0]][1] * design["units"])
    design["core"] = (
        min(int(r[1]) for r in rows),
        min(int(r[2]) for r in rows),
        max(int(r[1]) + int(r[3]) * int(r[4]) for r in rows),
        max(int(r[2]) for r in rows) + row_height,
    )

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": ORIENT.get(place.group(4)) if place else None,
            "halo": tuple(int(v) for v in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if match and place and "USE POWER" not in entry and "USE GROUND" not in entry:
            design["pins"][match.group(1)] = (int(place.group(1)), int(place.group(2)), layer.group(1))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for box in re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["blockages"].append(tuple(int(v) for v in box))

    # Routing follows the first plus sign of an entry, so only the text before it names connections.
    design["members"] = {}
    design["wiring"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match.group(1)
        body = match.group(2)
        plus = re.search(r"\s\+\s", body)
        connections, rest = (body[:plus.start()], body[plus.start():]) if plus else (body, "")
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        design["members"][net] = members
        for member in members:
            design["nets"][member] = net
        if re.search(r"\+ (ROUTED|FIXED|COVER)\s", rest):
            design["wiring"][net] = rest

    design["vias"] = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"- (\S+)(.*)", entry, re.S)
            if match:
                layers = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
                layers = layers[0] if layers else re.findall(r"\+ RECT (\S+)", match.group(2))
                design["vias"][match.group(1)] = {metal_level(layer) for layer in layers} - {None}
    return design


def macro_role(name):
    bank = re.search(r"^g_bank\[(\d+)\][./].*u_(table|log)([01]?)[./]", name)
    if bank:
        return bank.group(2), int(bank.group(1)), int(bank.group(3) or 0)
    if re.search(r"u_filter[./]g_ram\[(\d+)\]", name):
        return "filter", None, None
    if re.search(r"u_queue[./]u_ram_(even|odd)", name):
        return "queue", None, None
    return None, None, None


# Each chain is followed from scan_in[c] through the SI pins to scan_out[c], across buffers and inverters.
def trace_chains(design, faults):
    components = design["components"]
    nets = design["nets"]
    members = design["members"]

    def reached(net):
        found, seen, queue = [], {net}, [net]
        while queue:
            for inst, pin in members.get(queue.pop(), []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((inst, pin))
                    continue
                master = components[inst]["master"] if inst in components else ""
                if pin == "SI" and master.startswith("SDF"):
                    found.append((inst, pin))
                elif pin == "A" and master.startswith(REPEATERS):
                    out = nets.get((inst, "Y"))
                    if out and out not in seen:
                        seen.add(out)
                        queue.append(out)
        return found

    chains = []
    owner = {}
    for chain in range(CHAINS):
        flops = []
        chains.append(flops)
        net = nets.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            faults.append(f"chain {chain} has no net on scan_in[{chain}]")
            continue
        while True:
            hits = reached(net)
            if len(hits) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = "ends" if not hits else f"forks to {len(hits)} scan inputs"
                faults.append(f"chain {chain} {what} after {where}")
                break
            inst, pin = hits[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} comes out on {pin}")
                break
            if inst in owner:
                faults.append(f"chain {chain} runs into {inst}, which chain {owner[inst]} holds already")
                break
            owner[inst] = chain
            flops.append(inst)
            net = nets.get((inst, "QN"))
            if net is None:
                faults.append(f"chain {chain} stops at {inst}, whose output is open")
                break

    loose = [name for name, c in components.items() if c["master"].startswith("SDF") and name not in owner]
    if loose:
        faults.append(f"{len(loose)} scan flops lie on no chain, such as {loose[0]}")
    lengths = [len(flops) for flops in chains]
    if min(lengths) and max(lengths) > 1.1 * min(lengths):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than 10%")
    return chains


# Signal wiring by metal level. M1 carries nothing but the pin access inside the cells' own M1 pins.
def check_routing(design, lef_pins, lef_vias, faults):
    units = design["units"]
    components = design["components"]
    vias = dict(lef_vias, **design["vias"])
    wires = {}
    patches = {}
    via_count = {}
    m1_inside = m1_outside = 0
    top_net = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)"
                       r"|VIRTUAL \( [^)]* \)|MASK \d+|(\S+)")

    def pin_boxes(net):
        boxes = []
        for inst, pin in design["members"].get(net, []):
            cell = components.get(inst)
            if not cell or cell["x"] is None or cell["master"] not in lef_pins:
                continue
            width, height = (round(v * units) for v in design["sizes"][cell["master"]])
            flip_x = cell["orient"] in ("MY", "R180")
            flip_y = cell["orient"] in ("MX", "R180")
            for x1, y1, x2, y2 in lef_pins[cell["master"]].get(pin, []):
                xs = sorted(width - round(v * units) if flip_x else round(v * units) for v in (x1, x2))
                ys = sorted(height - round(v * units) if flip_y else round(v * units) for v in (y1, y2))
                boxes.append((cell["x"] + xs[0], cell["y"] + ys[0], cell["x"] + xs[1], cell["y"] + ys[1]))
        return boxes

    def inside(boxes, x1, y1, x2, y2):
        return any(b[0] <= x1 and b[1] <= y1 and x2 <= b[2] and y2 <= b[3] for b in boxes)

    for net, text in design["wiring"].items():
        boxes = None
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", text)[1:]:
            statement = re.split(r"\+\s", re.sub(r"TAPERRULE \S+", "", statement))[0]
            words = statement.split(None, 1)
            level = metal_level(words[0])
            if level is None or len(words) < 2:
                raise ValueError(f"net {net}: cannot read the wiring '{statement.strip()[:60]}'")
            last = None
            for item in point.finditer(words[1]):
                x, y, rx1, ry1, rx2, ry2, word = item.groups()
                if x is not None:
                    here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last \
                        else (int(x), int(y))
                    if last and here != last:
                        wires[level] = wires.get(level, 0) + 1
                        if level > 7:
                            top_net = top_net or net
                        if level == 1:
                            boxes = pin_boxes(net) if boxes is None else boxes
                            x1, x2 = sorted((last[0], here[0]))
                            y1, y2 = sorted((last[1], here[1]))
                            if inside(boxes, x1, y1, x2, y2):
                                m1_inside += 1
                            else:
                                m1_outside += 1
                    last = here
                elif rx1 is not None:
                    patches[level] = patches.get(level, 0) + 1
                    if level > 7:
                        top_net = top_net or net
                    if level == 1 and last:
                        boxes = pin_boxes(net) if boxes is None else boxes
                        if inside(boxes, last[0] + int(rx1), last[1] + int(ry1), last[0] + int(rx2), last[1] + int(ry2)):
                            m1_inside += 1
                        else:
                            m1_outside += 1
                elif word in vias:
                    levels = vias[word]
                    if not levels:
                        raise ValueError(f"net {net}: via {word} joins no metal")
                    via_count[max(levels)] = via_count.get(max(levels), 0) + 1
                    if max(levels) > 7:
                        top_net = top_net or net
                    level = max(levels) if level == min(levels) else min(levels)
                elif word and word not in ORIENT and word not in ("TAPER", "STYLE") and not word.isdigit():
                    raise ValueError(f"net {net}: cannot read '{word}' in its wiring")

    above = sum(n for level, n in wires.items() if level > 7) + sum(n for level, n in patches.items() if level > 7) \
        + sum(n for level, n in via_count.items() if level > 7)
    if above:
        faults.append(f"{above} signal wires, patches or vias lie above M7, such as on net {top_net}")
    if m1_outside:
        faults.append(f"{m1_outside} signal wires or patches on M1 leave the pins they serve")
    return {"wires": wires, "patches": patches, "vias": via_count, "m1_in_pins": m1_inside, "m1_outside": m1_outside}


def check(design, settings, sizes, banks, faults):
    units = design["units"]
    core = design["core"]
    die = design["die"]
    components = design["components"]

    def size(master):
        width, height = sizes[master]
        return round(width * units), round(height * units)

    def box(item):
        width, height = size(item["master"])
        if item["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return item["x"], item["y"], item["x"] + width, item["y"] + height

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(size(c["master"])[0] * size(c["master"])[1] for c in components.values()
               if c["master"] in sizes and not c["master"].startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["FLOORPLAN_ASPECT"])
    if abs(width / height - aspect) > 0.02 * aspect:
        faults.append(f"core {width / units:.1f} x {height / units:.1f} um is not {aspect:g}:1")

    # macros
    halo = round(float(settings["MACRO_PLACE_HALO"].split()[0]) * units)
    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeregfile")}
    if len(macros) != 38:
        faults.append(f"{len(macros)} register files, where 38 are planned")
    per_bank = 16 // banks
    slot_x = {}
    east_of_banks = 0
    filter_x = []
    queue_x = []
    for name, macro in macros.items():
        role, bank, part = macro_role(name)
        if macro["status"] != "FIXED":
            faults.append(f"{name} is not fixed")
            continue
        x1, y1, x2, y2 = box(macro)
        if macro["halo"] != (halo,) * 4:
            faults.append(f"{name} has no keep-out of {halo / units:g} um")
        low, high = max(y1 - halo, core[1]), min(y2 + halo, core[3])
        if not any(b[0] <= x1 - halo and b[1] <= low and b[2] >= x2 + halo and b[3] >= high
                   for b in design["blockages"]):
            faults.append(f"{name} has no placement blockage under its keep-out")
        if role in ("table", "log"):
            slot = bank * per_bank + part
            expected = "MY" if role == "table" else "R0"
            if macro["orient"] != expected:
                faults.append(f"{name} has orientation {macro['orient']}, where {expected} faces the channel")
            north = slot < 8
            gap = core[3] - y2 if north else y1 - core[1]
            if gap < 0 or gap > halo + 2.16 * units:
                faults.append(f"{name} lies {gap / units:.2f} um from the {'north' if north else 'south'} edge")
            slot_x.setdefault(north, []).append((slot, x1, role, x2 - x1))
            east_of_banks = max(east_of_banks, x2)
        elif role == "filter":
            filter_x.append(x1)
            if macro["orient"] not in ("R0", "MY"):
                faults.append(f"{name} has orientation {macro['orient']}")
        elif role == "queue":
            queue_x.append(x1)
            if macro["orient"] != "MY":
                faults.append(f"{name} has orientation {macro['orient']}, where MY faces the request flops")
        else:
            faults.append(f"{name} has no role in the floorplan")
    # A core below the target utilization is right only where the bank channels are as narrow as allowed.
    least_channel = float(settings["MACRO_MIN_CHANNEL"]) * units
    channels = []
    for north, entries in slot_x.items():
        for slot, x, role, width in entries:
            logs = [lx for ls, lx, lrole, _ in entries if lrole == "log" and ls == slot]
            if role == "table" and logs:
                channels.append(logs[0] - (x + width) - 2 * halo)
    if channels and min(channels) < least_channel - 1:
        faults.append(f"a bank channel is {min(channels) / units:.2f} um wide, below {least_channel / units:g} um")
    target = float(settings["FLOORPLAN_UTILIZATION"])
    widened = channels and min(channels) < least_channel + 2 * units
    if utilization > target + 0.10 or (utilization < target - 0.03 and not widened):
        faults.append(f"utilization {utilization:.1%} is off the target of {target:.0%}")

    for north, entries in slot_x.items():
        tables = sorted((slot, x) for slot, x, role, _ in entries if role == "table")
        if [x for _, x in tables] != sorted(x for _, x in tables):
            faults.append(f"the {'north' if north else 'south'} row does not run west to east by bank")
    if filter_x and queue_x and not (east_of_banks < min(filter_x) and max(filter_x) < min(queue_x)):
        faults.append("the filter and queue do not stand east of the banks, queue last")

    # keep-outs
    for name, cell in components.items():
        if name in macros or cell["x"] is None or cell["master"] not in sizes:
            continue
        cx1, cy1, cx2, cy2 = box(cell)
        for macro_name, macro in macros.items():
            x1, y1, x2, y2 = box(macro)
            if cx1 < x2 + halo and x1 - halo < cx2 and cy1 < y2 + halo and y1 - halo < cy2:
                faults.append(f"{name} lies in the keep-out of {macro_name}")
                break

    # pins
    lane_y = {}
    for pin, (x, y, layer) in design["pins"].items():
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {pin} is on {layer}, above the signal layers")
        if pin.startswith(WEST):
            side = x <= die[0] + units
        elif pin.startswith(EAST):
            side = x >= die[2] - units
        elif pin.startswith(SOUTH):
            side = y <= die[1] + units
        else:
            side = False
        if not side:
            faults.append(f"pin {pin} is not on its edge")
        lane = re.match(r"train_paddr\[(\d+)\]", pin)
        if lane:
            lane_y.setdefault(int(lane.group(1)) // 46, []).append(y)
    lanes = [sum(lane_y[n]) / len(lane_y[n]) for n in sorted(lane_y)]
    if lanes != sorted(lanes, reverse=True):
        faults.append("the training lanes are not in lane order from north to south")
    clock = design["pins"].get("clk")
    if clock and abs(clock[0] - (die[0] + die[2]) / 2) > 2 * units:
        faults.append("clk is not at the middle of the south edge")

    # port cells
    # A pin's one cell stands beside it, so that the Liberty views describe the port's load. The clock pin has
    # one only once the tree is built.
    for net, members in design["members"].items():
        pins = [pin for inst, pin in members if inst == "PIN"]
        cells = [inst for inst, pin in members if inst != "PIN"]
        if not pins or not cells or pins[0] not in design["pins"]:
            continue
        pin = pins[0]
        if pin == "clk" and len(cells) > 1:
            continue
        if len(cells) != 1:
            faults.append(f"pin {pin} reaches {len(cells)} cells, where one port cell is planned")
            continue
        x, y, _ = design["pins"][pin]
        left, bottom, right, top = box(components[cells[0]])
        reach = max(left - x, x - right, 0) + max(bottom - y, y - top, 0)
        if reach > PORT_REACH * units:
            faults.append(f"pin {pin} has its port cell {cells[0]} {reach / units:.1f} um away, "
                          f"beyond {PORT_REACH} um")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "M7")
    if top not in SIGNAL_LAYERS:
        faults.append(f"signals may route on {top}, above M7")

    # scan
    flops = [name for name, c in components.items() if c["master"].startswith("DFF")]
    if flops:
        faults.append(f"{len(flops)} flops have no scan twin, such as {flops[0]}")
    scan_flops = [name for name, c in components.items() if c["master"].startswith("SDF")]
    unhooked = [name for name in scan_flops
                if (name, "SE") not in design["nets"] or (name, "SI") not in design["nets"]]
    if unhooked:
        faults.append(f"{len(unhooked)} scan flops have a free scan pin, such as {unhooked[0]}")
    chains = [p for p in design["pins"] if p.startswith("scan_in[")]
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} scan inputs, where {CHAINS} chains are planned")
    outputs = [p for p in design["pins"] if p.startswith("scan_out[")]
    if len(outputs) != CHAINS:
        faults.append(f"{len(outputs)} scan outputs, where {CHAINS} chains are planned")
    chains = trace_chains(design, faults)

    return utilization, len(scan_flops), chains


def turn_macro(source, target):
    text = Path(source).read_text()
    turned, count = re.subn(r"(u_table\S* fakeregfile_128x64 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 N", text, count=1)
    if not count:
        sys.exit("no table macro to turn")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(turned)


def move_port_cell(source, target):
    text = Path(source).read_text()
    match = re.search(r"^\s*- squash_valid \+ NET (\S+)", text, re.M)
    net = match and re.search(r"^    - " + re.escape(match.group(1)) + r"(?: \( \S+ \S+ \))+", text, re.M)
    cell = net and [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", net.group(0)) if inst != "PIN"]
    if not cell:
        sys.exit("no port cell on squash_valid to move")
    pattern = re.escape(cell[0]) + r" (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)"
    moved, count = re.subn(pattern, lambda m: f"{cell[0]} {m.group(1)} + {m.group(2)} ( {int(m.group(3)) + 50000} {m.group(4)} )",
                           text, count=1)
    if not count:
        sys.exit(f"no placement of {cell[0]}")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(moved)
    print(f"moved {cell[0]} 50 um east")


def net_section(text):
    match = re.search(r"^NETS \d+ ;.*?^END NETS", text, re.M | re.S)
    if not match:
        sys.exit("no NETS section")
    return match.start(), match.end()


def break_chain(source, target):
    text = Path(source).read_text()
    start, end = net_section(text)
    links = [m for m in re.finditer(r"^    - (\S+) [^;]*?(\( \S+ SI \))", text[start:end], re.M | re.S)
             if m.group(1) != "scan_en"]
    if len(links) < 2:
        sys.exit("no stitched scan inputs to move")
    moved, other = links[len(links) // 2], links[len(links) // 4]
    pin = moved.group(2)
    cut = start + moved.start(2)
    text = text[:cut] + text[cut + len(pin):]
    put = start + other.end(2)
    text = text[:put] + " " + pin + text[put:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"moved {pin} from net {moved.group(1)} to net {other.group(1)}")


def stray_wire(source, target, layer):
    text = Path(source).read_text()
    start, end = net_section(text)
    wire = re.compile(r"NEW M3 (\( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \))\s")
    match = wire.search(text, start, end)
    if not match:
        sys.exit("no M3 wire to move")
    text = text[:match.start()] + f"NEW {layer} {match.group(1)} " + text[match.end():]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"moved the wire {match.group(1)} from M3 to {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--config", action="append",
                        help="flow settings, later files over earlier ones (default flow/config.mk)")
    parser.add_argument("--platform")
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--turn-macro", action="store_true", help="write a copy with one table turned, for the self-test")
    parser.add_argument("--break-chain", action="store_true",
                        help="write a copy with one scan input moved to another chain, for the self-test")
    parser.add_argument("--move-port-cell", action="store_true",
                        help="write a copy with the port cell of squash_valid moved 50 um inland, for the self-test")
    parser.add_argument("--routed", action="store_true", help="fail where the DEF holds no signal wiring")
    parser.add_argument("--stray-wire", metavar="LAYER",
                        help="write a routed copy with one M3 wire moved to LAYER, for the self-test")
    args = parser.parse_args()

    if args.turn_macro:
        turn_macro(args.def_file, args.target)
        return
    if args.break_chain:
        break_chain(args.def_file, args.target)
        return
    if args.move_port_cell:
        move_port_cell(args.def_file, args.target)
        return
    if args.stray_wire:
        stray_wire(args.def_file, args.target, args.stray_wire)
        return

    settings = {}
    for config in args.config or ["flow/config.mk"]:
        settings.update(read_settings(config))
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file, sizes)
    faults = []
    utilization, scan_flops, chains = check(design, settings, sizes, args.banks, faults)
    lengths = [len(flops) for flops in chains]
    print(f"check_floorplan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    if design["wiring"]:
        lef_pins, lef_vias = read_lef_routing(args.platform)
        try:
            routing = check_routing(design, lef_pins, lef_vias, faults)
        except ValueError as error:
            print(f"check_floorplan: FAIL, {error}")
            sys.exit(1)
        for kind in ("wires", "patches", "vias"):
            counts = routing[kind]
            print(f"check_floorplan: signal {kind} by {'upper ' if kind == 'vias' else ''}metal: " + ", ".join(
                f"{'Pad' if level == 10 else f'M{level}'} {counts[level]}" for level in sorted(counts)))
        print(f"check_floorplan: M1 carries {routing['vias'].get(2, 0)} vias up from pins, {routing['m1_in_pins']} wires "
              f"and patches inside pins and {routing['m1_outside']} outside them")
    elif args.routed:
        faults.append("the DEF holds no signal wiring")
    else:
        print("check_floorplan: placed DEF, no wiring to check")
    for fault in faults[:50]:
        print(f"check_floorplan: {fault}")
    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"check_floorplan: pass, utilization {utilization:.1%}, {scan_flops} scan flops")


if __name__ == "__main__":
    main()
