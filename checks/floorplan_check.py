#!/usr/bin/env python3
"""Holds a placed layout and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_x = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1].rstrip(";") != "SIGNAL":
                    pin = None
                elif words[0] == "RECT" and pin and macro:
                    pin_x.setdefault(macro, []).append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    with open(path) as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / scale for value in die.groups()]
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name.replace("\\", "")] = (master, None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
            design["pins"][name.group(1).replace("\\", "")] = (location, layer.group(1) if layer else None)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            net = name.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                design["nets"][(inst.replace("\\", ""), pin.replace("\\", ""))] = net
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def verdict(self):
        print(f"{'PASS' if self.failures == 0 else 'FAIL'}: {self.failures} of the checks failed")
        return 1 if self.failures else 0


def run_check(main):
    try:
        sys.exit(main())
    except Exception as error:  # a check that can't run fails
        print(f"FAIL run: {type(error).__name__}: {error}")
        sys.exit(1)


def core_box(design):
    rows = design["rows"]
    height = 0.27
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def cell_area(design, sizes, macro_names):
    total = 0.0
    for name, (master, *_rest) in design["components"].items():
        if name in macro_names or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        total += width * height
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, pin_x = read_lef_sizes(args.lef)
    design = read_def(args.placed)
    start = read_def(args.floorplan_def) if args.floorplan_def else design
    check = Checker()
    sram = settings["sram_master"]
    sram_width, sram_height = sizes[sram]

    # Outline
    die_llx, die_lly, die_urx, die_ury = design["die"]
    aspect = (die_ury - die_lly) / (die_urx - die_llx)
    target_aspect = float(settings["aspect_ratio"])
    check.report("aspect", abs(aspect - target_aspect) <= 0.005 * target_aspect,
                 f"die {die_urx - die_llx:.3f} x {die_ury - die_lly:.3f} um, height/width {aspect:.4f}")

    # Starting utilization
    core = core_box(start)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name for name, value in start["components"].items() if value[0] == sram}
    macro_area = len(macros) * sram_width * sram_height
    utilization = (cell_area(start, sizes, macros) + macro_area) / core_area
    target = float(settings["core_utilization"])
    check.report("utilization", abs(utilization - target) <= 0.01,
                 f"starting {100 * utilization:.1f} % of {core_area:.0f} um2, target {100 * target:.0f} %")
    placed_core = core_box(design)
    placed_macros = {name for name, value in design["components"].items() if value[0] == sram}
    placed_utilization = (cell_area(design, sizes, placed_macros) + macro_area) / core_area
    print(f"INFO utilization of the layout, fill aside: {100 * placed_utilization:.1f} %")

    # SRAM bands and orientation
    halo_x = float(settings["sram_halo_x"])
    halo_y = float(settings["sram_halo_y"])
    step = float(settings["sram_y_step"])
    least_channel = float(settings["sram_min_channel"])
    boxes = {}
    for name in placed_macros:
        _master, x, y, orient = design["components"][name]
        boxes[name] = (x, y, x + sram_width, y + sram_height, orient)
    lane_pattern = re.compile(r"lane[^0-9]*([0-9]+)")
    bands = {"north": [], "south": []}
    for name, box in boxes.items():
        if fnmatch.fnmatch(name, settings["window_sram_pattern"]):
            bands["north"].append(name)
        elif fnmatch.fnmatch(name, settings["pt_sram_pattern"]):
            bands["south"].append(name)
        else:
            check.report("sram_role", False, f"{name} is neither a window nor a pT SRAM")
    lanes = len(bands["north"])
    check.report("sram_count", lanes > 0 and len(bands["south"]) == lanes,
                 f"{lanes} window and {len(bands['south'])} pT SRAMs")
    band_ok = True
    orient_ok = True
    channel_ok = True
    details = []
    for band, names in bands.items():
        ordered = sorted(names, key=lambda name: int(lane_pattern.search(name).group(1)))
        for lane, name in enumerate(ordered):
            llx, lly, urx, ury, orient = boxes[name]
            in_band = (ury >= placed_core[3] - step - 1e-3) if band == "north" else (abs(lly - placed_core[1]) < 1e-3)
            if not in_band:
                band_ok = False
                details.append(f"{name} at y {lly:.3f} is not in the {band} band")
            if lane > 0 and llx <= boxes[ordered[lane - 1]][0]:
                band_ok = False
                details.append(f"{name} is not east of lane {lane - 1}")
            expected = "R0" if lane % 2 or lane == lanes - 1 and lanes % 2 else "MY"
            if DEF_ORIENT.get(orient) != expected:
                orient_ok = False
                details.append(f"{name} is {DEF_ORIENT.get(orient, orient)}, lane {lane} wants {expected}")
            pins_west = (sum(pin_x[sram]) / len(pin_x[sram]) < sram_width / 2) == (DEF_ORIENT.get(orient) in ("R0", "MX"))
            edge = llx if pins_west else urx
            free = (edge - placed_core[0]) if pins_west else (placed_core[2] - edge)
            for other, other_box in boxes.items():
                if other == name or other_box[1] >= ury or other_box[3] <= lly:
                    continue
                if pins_west and other_box[2] <= llx:
                    free = min(free, llx - other_box[2])
                elif not pins_west and other_box[0] >= urx:
                    free = min(free, other_box[0] - urx)
            if free < least_channel - 0.1:
                channel_ok = False
                details.append(f"{name} pins face {free:.2f} um, under {least_channel} um")
    check.report("sram_bands", band_ok, "; ".join(d for d in details if "band" in d or "east" in d) or
                 "window SRAMs north, pT SRAMs south, lanes west to east")
    check.report("sram_orientation", orient_ok, "; ".join(d for d in details if "wants" in d) or
                 "pairs MY and R0, pins facing each other")
    check.report("sram_channels", channel_ok, "; ".join(d for d in details if "face" in d) or
                 f"every pin side faces {least_channel} um or more")

    # Keep-outs
    intruders = []
    for name, (master, x, y, _orient) in design["components"].items():
        if name in placed_macros:
            continue
        if x is None:
            intruders.append(f"{name} unplaced")
            continue
        width, height = sizes[master]
        for macro, (llx, lly, urx, ury, _o) in boxes.items():
            if (x < urx + halo_x - 1e-6 and x + width > llx - halo_x + 1e-6 and
                    y < ury + halo_y - 1e-6 and y + height > lly - halo_y + 1e-6):
                intruders.append(f"{name} in the halo of {macro}")
    check.report("keepout", not intruders, f"{len(intruders)} cells in SRAM halos or unplaced" +
                 (": " + ", ".join(intruders[:5]) if intruders else ""))

    # Pin sides and layers
    middle = (die_llx + die_urx) / 2
    wrong_side = []
    wrong_layer = []
    clock_ports = settings["clock_ports"].split()
    for name, (location, layer) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if location is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = location
        side = ("west" if abs(x - die_llx) < 0.1 else "east" if abs(x - die_urx) < 0.1 else
                "south" if abs(y - die_lly) < 0.1 else "north" if abs(y - die_ury) < 0.1 else "inside")
        wanted = ("west" if name.startswith("seg_") else "north" if name.startswith("cand_") else
                  "east" if name.startswith("out_") else "south")
        if side != wanted:
            wrong_side.append(f"{name} on {side}, wants {wanted}")
        if name in clock_ports and abs(x - middle) > 5.0:
            wrong_side.append(f"{name} {abs(x - middle):.1f} um from the middle")
        direction = HORIZONTAL if side in ("west", "east") else VERTICAL
        if layer not in direction or layer in ("M1", "M8", "M9"):
            wrong_layer.append(f"{name} on {layer}")
    check.report("pin_side", not wrong_side, f"{len(wrong_side)} misplaced" +
                 (": " + ", ".join(wrong_side[:5]) if wrong_side else ""))
    check.report("pin_layer", not wrong_layer, f"{len(wrong_layer)} pins off M2 to M7 or across the edge" +
                 (": " + ", ".join(wrong_layer[:5]) if wrong_layer else ""))

    # Routing layers
    layer_ok = True
    for key in ("signal_layers", "clock_layers"):
        low, high = (int(part.lstrip("M")) for part in settings[key].split("-"))
        layer_ok = layer_ok and 1 <= low <= high <= 7
    strap_layers = {key: settings[key] for key in settings if key.startswith(("array_", "sram_m", "mesh_"))}
    layer_ok = layer_ok and not any(key.endswith("m7") for key in strap_layers)
    check.report("routing_layers", layer_ok,
                 f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, no M7 straps")

    # Scan chains
    chains = []
    with open(args.chains) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "scan_in": words[4],
                               "scan_out": words[5], "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0])
    wanted = dict(zip(settings["scan_chains_per_clock"].split()[0::2],
                      (int(count) for count in settings["scan_chains_per_clock"].split()[1::2])))
    found = {}
    for chain in chains:
        found[chain["clock"]] = found.get(chain["clock"], 0) + 1
    check.report("scan_chain_count", len(chains) == 16 and found == wanted,
                 f"{len(chains)} chains, by clock {found}, settings {wanted}")
    scan_cell = re.compile(settings["scan_cell_pattern"])
    scan_flops = {name for name, value in design["components"].items() if scan_cell.match(value[0])}
    listed = [flop for chain in chains for flop in chain["flops"]]
    missing = scan_flops - set(listed)
    extra = set(listed) - scan_flops
    check.report("scan_coverage", not missing and not extra and len(listed) == len(set(listed)),
                 f"{len(scan_flops)} scan flops, {len(listed)} chain places, {len(missing)} missing, "
                 f"{len(extra)} not scan flops, {len(listed) - len(set(listed))} twice")
    # Repair may put buffers or inverters into a chain, so a link may pass through them.
    nets = design["nets"]
    repeater = re.compile(r"^(BUF|HB|INV)[0-9]*x")
    onward = {}
    for name, (master, *_rest) in design["components"].items():
        if repeater.match(master) and (name, "A") in nets and (name, "Y") in nets:
            onward.setdefault(nets[(name, "A")], []).append(nets[(name, "Y")])

    def reach(net):
        found = {net}
        queue = [net]
        while queue:
            for following in onward.get(queue.pop(), []):
                if following not in found:
                    found.add(following)
                    queue.append(following)
        return found

    breaks = []
    for chain in chains:
        previous = nets.get(("PIN", chain["scan_in"]))
        for flop in chain["flops"]:
            if previous is None or nets.get((flop, "SI")) not in reach(previous):
                breaks.append(f"chain {chain['index']} at {flop}")
                break
            previous = nets.get((flop, "QN"))
        else:
            if nets.get(("PIN", chain["scan_out"])) not in reach(previous):
                breaks.append(f"chain {chain['index']} at {chain['scan_out']}")
        per_clock = [len(c["flops"]) for c in chains if c["clock"] == chain["clock"]]
        if max(per_clock) - min(per_clock) > 1:
            breaks.append(f"{chain['clock']} chains of {min(per_clock)} to {max(per_clock)} flops")
    check.report("scan_stitching", not breaks, "each chain runs from scan_in through SI and QN to scan_out"
                 if not breaks else ", ".join(sorted(set(breaks))[:5]))

    return check.verdict()


if __name__ == "__main__":
    run_check(main)
