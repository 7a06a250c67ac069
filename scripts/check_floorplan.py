#!/usr/bin/env python3
"""Holds a placed l2pf DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
WEST = ("train_", "squash_", "retire_")
EAST = ("l2req_", "cfg_")
SOUTH = ("clk", "rst_n", "scan_")
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]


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


def read_def(path, sizes):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}}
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

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+)(.*)", entry, re.S)
        if match:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
                design["nets"][(inst.replace("\\", ""), pin)] = match.group(1)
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
    if len(chains) != 16:
        faults.append(f"{len(chains)} scan inputs, where 16 chains are planned")

    return utilization, len(scan_flops)


def turn_macro(source, target):
    text = Path(source).read_text()
    turned, count = re.subn(r"(u_table\S* fakeregfile_128x64 \+ FIXED \( -?\d+ -?\d+ \)) FN", r"\1 N", text, count=1)
    if not count:
        sys.exit("no table macro to turn")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(turned)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--platform")
    parser.add_argument("--banks", type=int, default=16)
    parser.add_argument("--turn-macro", action="store_true", help="write a copy with one table turned, for the self-test")
    args = parser.parse_args()

    if args.turn_macro:
        turn_macro(args.def_file, args.target)
        return

    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.platform)
    design = read_def(args.def_file, sizes)
    faults = []
    utilization, scan_flops = check(design, settings, sizes, args.banks, faults)
    for fault in faults[:50]:
        print(f"check_floorplan: {fault}")
    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        sys.exit(1)
    print(f"check_floorplan: pass, utilization {utilization:.1%}, {scan_flops} scan flops")


if __name__ == "__main__":
    main()
