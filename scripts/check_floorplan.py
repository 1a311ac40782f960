#!/usr/bin/env python3
"""Holds a placed pucch_rx layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
# stacked halves mirror each other across the edge they share
MIRROR = {"R0": "MX", "MX": "R0", "MY": "R180", "R180": "MY"}
RESERVED_LAYERS = {"M7", "V6", "V7"}
FILL = re.compile(r"(FILLER|DECAP)")


class CannotRun(Exception):
    pass


def read_settings(path):
    """Scalar and brace-quoted values of the plain 'set' lines of settings.tcl."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\{.*\}|\S+)\s*$", line)
            if match:
                value = match.group(2)
                values[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return values


def read_lefs(paths):
    sizes, blocks, directions = {}, set(), defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, blocks, directions


def sections(text, name):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name)
    if start < 0 or end < 0:
        return []
    return text[start:end].split(";")[1:]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun("%s has no units or die area" % path)
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    components = {}
    for entry in sections(text, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale,
                "orient": ORIENT[orient]}
    design["components"] = components

    pins = {}
    for entry in sections(text, "PINS"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place and "+ SPECIAL" not in entry:
            pins[name.group(1).replace("\\", "")] = {
                "x": int(place.group(2)) / scale, "y": int(place.group(3)) / scale, "layer": layer.group(1)}
    design["pins"] = pins

    blockages = []
    for entry in sections(text, "BLOCKAGES"):
        match = re.search(r"LAYER\s+(\S+).*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            blockages.append((match.group(1), *[int(value) / scale for value in match.groups()[1:]]))
    design["blockages"] = blockages

    row_area = 0.0
    for match in re.finditer(r"\nROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        site, columns, rows, step_x, step_y = match.groups()
        row_area += int(columns) * int(rows) * int(step_x) / scale
    design["row_width_um"] = row_area

    shapes = []
    for entry in sections(text, "SPECIALNETS"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)(?:\s+(\S+))?", entry):
            layer, width, x0, y0, x1, y1, via = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            half = int(width) / 2
            shapes.append((layer, (min(x0, x1) - half) / scale, (max(x0, x1) + half) / scale, via or ""))
    design["special_shapes"] = shapes

    nets = {}
    wires = []
    for entry in sections(text, "NETS"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        wires.extend(routed_shapes(entry, scale))
    design["nets"] = nets
    design["wires"] = wires
    return design


def routed_shapes(entry, scale):
    """(layer or via, x0, x1) of each wire segment and via of a net's routing, by centre line."""
    shapes = []
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
        words = segment.split()
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        xs, x = [], None
        for px, _ in points:
            x = x if px == "*" else int(px)
            xs.append(x)
        if not xs:
            continue
        shapes.append((layer, min(xs) / scale, max(xs) / scale))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", segment.split("RECT")[0].strip())
        if via and via.group(1) not in ("TAPER", "STYLE", "MASK", "VIRTUAL"):
            shapes.append((via.group(1), xs[-1] / scale, xs[-1] / scale))
    return shapes


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def bank_index(name):
    match = re.search(r"u_bank\[(\d+)\]", name) or re.search(r"\[(\d+)\][^\[]*u_bank", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(__file__), "..", "signoff", "pucch_rx.limits.toml"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", action="store_true", help="the layout is stitched, so chains are checked too")
    parser.add_argument("--fault", choices=["orientation", "outline", "keepout", "pin_side", "pin_moved", "pin_swapped", "band", "wire", "slice",
                                            "unlink"],
                        help="damage the layout as read, to see the check fail")
    args = parser.parse_args()

    if not args.lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        args.lef = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        args.lef.append(os.path.join(platform, "%s.lef" % os.environ.get("SRAM_CELL", "fakeram_256x64")))
    if args.fault == "unlink" and not args.chains:
        raise CannotRun("the unlink fault damages a chain, so it needs --chains")
    for path in [args.def_file, args.settings, args.limits] + args.lef:
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)

    settings = read_settings(args.settings)
    sizes, blocks, directions = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    if not components:
        raise CannotRun("%s has no placed components" % args.def_file)
    if args.fault:
        damage(design, args.fault, blocks)

    check = Check()
    margin = float(settings["core_margin"])
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    halo = float(settings["macro_halo"])

    def box(component):
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    macros = {name: component for name, component in components.items() if component["master"] in blocks}
    cells = {name: component for name, component in components.items()
             if component["master"] not in blocks and not FILL.match(component["master"])}

    # outline and utilization
    # the top level places the die, so its ratio is held to within one site in width and one row in height
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    aspect = float(settings["aspect_ratio"])
    site, row = float(settings["site_width"]), float(settings["row_height"])
    print("die %.3f x %.3f um, %.4f:1" % (die_width, die_height, die_width / die_height))
    check.expect(abs(die_width - aspect * die_height) <= site + 1e-6 and abs(die_height - die_width / aspect) <= row + 1e-6,
                 "die is %.3f x %.3f um, %.4f:1 against %s:1 within a site and a row" % (
                     die_width, die_height, die_width / die_height, settings["aspect_ratio"]))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values())
    netlist_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                       if not c["master"].startswith("TAPCELL"))
    core_area = core_width * core_height
    free_utilization = cell_area / (core_area - macro_area)
    print("core %.3f x %.3f um, %d macros, %d cells" % (core_width, core_height, len(macros), len(cells)))
    print("utilization %.3f of the core less macros (%.3f without taps), %.3f of the whole core" % (
        free_utilization, netlist_area / (core_area - macro_area), (cell_area + macro_area) / core_area))
    target = float(settings["target_utilization"])
    check.expect(target - 0.02 <= netlist_area / (core_area - macro_area) <= target + 0.08,
                 "cells without taps fill %.3f of the core less macros, against %.2f" % (
                     netlist_area / (core_area - macro_area), target))
    if settings.get("density_basis", "core") == "rows":
        if not design["row_width_um"]:
            raise CannotRun("%s has no rows" % args.def_file)
        row_area = design["row_width_um"] * row
        row_utilization = cell_area / row_area
        print("rows %.1f um2, cells fill %.3f of them" % (row_area, row_utilization))
        check.expect(row_utilization <= float(settings["place_density"]),
                     "cells fill %.3f of the rows, above the placement density %s" % (row_utilization, settings["place_density"]))
    else:
        check.expect(free_utilization <= float(settings["place_density"]),
                     "cells fill %.3f of the free core, above the placement density %s" % (free_utilization, settings["place_density"]))

    # macros: inside the core, apart, flush with an edge or 14 um from it
    boxes = {name: box(component) for name, component in macros.items()}
    for name, (x0, y0, x1, y1) in boxes.items():
        check.expect(x0 >= core[0] - 1e-3 and y0 >= core[1] - 1e-3 and x1 <= core[2] + 1e-3 and y1 <= core[3] + 1e-3,
                     "%s lies outside the core" % name)
        for edge_gap in (y0 - core[1], core[3] - y1):
            check.expect(edge_gap < 0.1 or edge_gap >= 14, "%s stands %.2f um from a core edge" % (name, edge_gap))
        for other, (u0, v0, u1, v1) in boxes.items():
            if other < name:
                check.expect(x1 <= u0 + 1e-3 or u1 <= x0 + 1e-3 or y1 <= v0 + 1e-3 or v1 <= y0 + 1e-3,
                             "%s overlaps %s" % (name, other))

    # keep-outs around macros
    intruders = 0
    for name, component in cells.items():
        x0, y0, x1, y1 = box(component)
        for (u0, v0, u1, v1) in boxes.values():
            if x0 < u1 + halo - 1e-3 and x1 > u0 - halo + 1e-3 and y0 < v1 + halo - 1e-3 and y1 > v0 - halo + 1e-3:
                intruders += 1
                if intruders <= 5:
                    check.expect(False, "%s lies in the keep-out of a macro" % name)
    print("cells in macro keep-outs: %d" % intruders)

    # grid banks in two rows, estimate banks east; a memory of stacked halves is checked by its inner half, and its
    # outer halves must abut it towards the core edge in its orientation
    halves = settings.get("half_order", "").split()
    outer = [name for name in macros if any(name.endswith("." + half) for half in halves[1:])]
    inner = {name: macros[name] for name in macros if name not in outer}
    if halves:
        print("macros: %d, %d of them outer halves" % (len(macros), len(outer)))
        check.expect(len(outer) == (len(halves) - 1) * len(inner), "%d outer halves for %d memories" % (len(outer), len(inner)))
        check_stacks(check, halves, inner, macros, boxes, core, float(settings.get("half_spacing", 0)))
    banks = {bank_index(name): name for name in inner if bank_index(name) is not None}
    estimate = [name for name in inner if bank_index(name) is None]
    lanes = len(banks)
    layout = settings.get("bank_layout_%d" % lanes, "")
    rows = {row: [(int(bank), orient) for bank, orient in re.findall(r"(\d+)\s+(\w+)", text)]
            for row, text in re.findall(r"(north|south)\s+\{([^}]*)\}", layout)}
    check.expect(len(estimate) == 2, "%d estimate banks" % len(estimate))
    if check.expect(sorted(banks) == list(range(lanes)) and len(rows) == 2, "grid banks found: %s" % sorted(banks)):
        NORTH_ROW, SOUTH_ROW = rows["north"], rows["south"]
        for row, top in ((NORTH_ROW, True), (SOUTH_ROW, False)):
            previous = None
            for column, (bank, orient) in enumerate(row):
                name = banks[bank]
                x0, y0, x1, y1 = boxes[name]
                check.expect(macros[name]["orient"] == orient, "B%d is %s, not %s" % (bank, macros[name]["orient"], orient))
                stack = (len(halves) - 1) * (y1 - y0 + float(settings.get("half_spacing", 0))) if halves else 0.0
                flush = core[3] - y1 - stack if top else y0 - stack - core[1]
                check.expect(0 <= flush < 0.1, "B%d is not flush with the %s edge" % (bank, "north" if top else "south"))
                if previous is not None:
                    check.expect(x0 >= previous, "B%d is out of order" % bank)
                previous = x1
                partner = banks[NORTH_ROW[column][0]]
                check.expect(abs(boxes[partner][0] - x0) < 0.1, "B%d and B%d are not in one column" % (NORTH_ROW[column][0], bank))
        east_edge = max(boxes[name][2] for name in banks.values())
        for name in estimate:
            check.expect(boxes[name][0] >= east_edge, "%s is not east of the grid banks" % name)

    # pins by edge
    west = settings["west_ports"].split()
    east = settings["east_ports"].split()
    pins = design["pins"]
    check.expect(len(pins) > 0, "no signal pins placed")
    for name, pin in pins.items():
        base = name.split("[")[0]
        if any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in west):
            edge = "west", pin["x"] <= die_x0 + 0.1
        elif any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in east):
            edge = "east", pin["x"] >= die_x1 - 0.1
        else:
            edge = "south", pin["y"] <= die_y0 + 0.1
        check.expect(edge[1], "%s is not on the %s edge" % (name, edge[0]))
        check.expect(layer_number(pin["layer"]) <= layer_number(settings["top_signal_layer"]),
                     "%s lies on %s" % (name, pin["layer"]))
    if "clk_core" in pins:
        check.expect(abs(pins["clk_core"]["x"] - (die_x0 + die_x1) / 2) < 0.1 * (die_x1 - die_x0),
                     "clk_core stands %.1f um from the die centre" % (pins["clk_core"]["x"] - (die_x0 + die_x1) / 2))

    # routing layers
    with open(args.limits) as handle:
        limit = re.search(r'top_layer\s*=\s*"(\w+)"', handle.read())
    top = settings["signal_layers"].split("-")[1]
    check.expect(limit is not None and top == limit.group(1) == settings["top_signal_layer"],
                 "signal layers end on %s, the limit is %s" % (top, limit.group(1) if limit else "unknown"))
    check.expect(settings["reserved_layer"] == top, "the reserved layer is not the top signal layer")

    # free M7 in the reserved bands
    bands = sorted((x0, x1) for layer, x0, y0, x1, y1 in design["blockages"] if layer == settings["reserved_layer"])
    merged = []
    for x0, x1 in bands:
        if merged and x0 <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
        else:
            merged.append((x0, x1))
    taken = 0.0
    for layer, x0, x1, via in design["special_shapes"]:
        if layer in RESERVED_LAYERS or any(name in via for name in RESERVED_LAYERS):
            for u0, u1 in merged:
                taken += max(0.0, min(x1, u1) - max(x0, u0))
    free = sum(x1 - x0 for x0, x1 in merged) - taken
    need = core_width / 3
    print("free %s width %.2f um in %d bands, a third of the core is %.2f um" % (settings["reserved_layer"], free, len(merged), need))
    check.expect(taken == 0, "the power grid draws %.2f um on %s in the reserved bands" % (taken, settings["reserved_layer"]))
    half = float(settings["reserved_pitch"]) / 4
    crossing = [shape for shape in design["wires"]
                if (shape[0] == settings["reserved_layer"] or re.fullmatch(r"VIA(67|78)\w*", shape[0]))
                and any(shape[1] - half < u1 and shape[2] + half > u0 for u0, u1 in merged)]
    print("signal wiring on %s in the reserved bands: %d shapes" % (settings["reserved_layer"], len(crossing)))
    check.expect(not crossing, "%d signal wires or vias lie on %s in the reserved bands, such as %s at x %.3f um" % (
        len(crossing), settings["reserved_layer"], *(crossing[0][:2] if crossing else ("", 0.0))))
    check.expect(free >= need + int(settings["reserved_margin_tracks"]) * float(settings["reserved_pitch"]) - 1e-3,
                 "free %s width %.2f um is short of a third of the core and the margin" % (settings["reserved_layer"], free))

    # release 1.0's bands and pins, which later releases keep for the top level
    if settings.get("frozen_bands"):
        frozen = [float(value) for value in settings["frozen_bands"].split()]
        expected = list(zip(frozen[0::2], frozen[1::2]))
        check.expect(len(merged) == len(expected) and all(abs(a - c) < 1e-3 and abs(b - d) < 1e-3
                                                          for (a, b), (c, d) in zip(merged, expected)),
                     "the bands %s are not the frozen %s" % (
                         " ".join("%.3f-%.3f" % band for band in merged), " ".join("%.3f-%.3f" % band for band in expected)))
    if settings.get("frozen_pins"):
        path = os.path.join(os.path.dirname(args.settings), settings["frozen_pins"])
        if not os.path.isfile(path):
            raise CannotRun("no frozen pin file %s" % path)
        frozen = read_pin_file(path)
        moved = sorted(name for name, (layer, x, y) in frozen.items()
                       if name not in pins or pins[name]["layer"] != layer
                       or abs(pins[name]["x"] - x) > 1e-3 or abs(pins[name]["y"] - y) > 1e-3)
        extra = sorted(set(pins) - set(frozen) - {"VDD", "VSS"})
        print("pins of release 1.0: %d, moved or missing %d, new %d" % (len(frozen), len(moved), len(extra)))
        check.expect(not moved and not extra, "pins differ from release 1.0: %s" % ", ".join((moved + extra)[:5]))

    # release 1.0's pins in their order along each edge, on their layers, where the die differs from release 1.0's
    if settings.get("pin_order_source"):
        path = os.path.join(os.path.dirname(args.settings), settings["pin_order_source"])
        source_width = float(settings["pin_source_die"].split()[0])
        source = read_pin_file(path)
        order = {}
        for label, table, width in (("release 1.0", {n: v for n, v in source.items()}, source_width),
                                    ("layout", {n: (p["layer"], p["x"], p["y"]) for n, p in pins.items() if n not in ("VDD", "VSS")},
                                     die_x1 - die_x0)):
            edges = defaultdict(list)
            for name, (layer, x, y) in table.items():
                edge = "south" if y < 0.1 else "west" if x < 0.1 else "east" if x > width - 0.1 else "other"
                edges[edge].append((x if edge == "south" else y, name, layer))
            order[label] = {edge: [(name, layer) for _, name, layer in sorted(entries)] for edge, entries in edges.items()}
        for edge in ("west", "south", "east"):
            source_order = order["release 1.0"].get(edge, [])
            check.expect(source_order == order["layout"].get(edge, []),
                         "the pins on the %s edge are not release 1.0's in its order and on its layers" % edge)
        check.expect("other" not in order["layout"], "pins off the west, south and east edges")
        spacing = float(settings["pin_spacing"])
        for edge, entries in order["layout"].items():
            along = sorted(pins[name]["x"] if edge == "south" else pins[name]["y"] for name, _ in entries)
            close = sum(1 for a, b in zip(along, along[1:]) if b - a < spacing - 1e-3)
            check.expect(close == 0, "%d pins on the %s edge stand closer than %.3f um" % (close, edge, spacing))
        print("pins in release 1.0's order: %d on %d edges" % (sum(map(len, order["layout"].values())), len(order["layout"])))

    # slice registers, fixed in front of the facing bank
    for lane in range(lanes):
        bank = banks.get((5 * lane + 2) % lanes)
        for pattern, bits in ((settings["xbar_pattern"], int(settings["xbar_bits"])),
                              (settings["input_pattern"], int(settings["input_bits"]))):
            regex = re.compile(pattern.replace("LANE", str(lane)))
            found = [name for name in cells if regex.search(name)]
            check.expect(len(found) == bits, "lane %d has %d registers for /%s/, not %d" % (lane, len(found), regex.pattern, bits))
            unfixed = [name for name in found if cells[name]["status"] != "FIXED"]
            check.expect(not unfixed, "lane %d: %d slice registers are not fixed, such as %s" % (
                lane, len(unfixed), unfixed[:1]))
            if bank is not None:
                x0, y0, x1, y1 = boxes[bank]
                outside = [name for name in found if not (x0 - 0.1 <= cells[name]["x"] <= x1)]
                check.expect(not outside, "lane %d: %d slice registers stand outside the column of its bank" % (lane, len(outside)))

    if args.chains:
        check_chains(check, design, settings, directions, args.fault)

    for failure in check.failures:
        print("FAIL " + failure)
    print("%s: %d failures" % ("FAIL" if check.failures else "PASS", len(check.failures)))
    return 1 if check.failures else 0


def check_stacks(check, halves, inner, macros, boxes, core, spacing):
    middle = (core[1] + core[3]) / 2
    for name in inner:
        stem = name[:-len(halves[0])]
        check.expect(name.endswith(halves[0]), "%s is no %s half" % (name, halves[0]))
        previous, previous_name = boxes[name], name
        north = previous[1] > middle
        for half in halves[1:]:
            other = stem + half
            if not check.expect(other in macros, "%s has no %s half" % (name, half)):
                break
            box = boxes[other]
            expected = MIRROR[macros[previous_name]["orient"]]
            check.expect(macros[other]["orient"] == expected, "%s is %s, not %s, the mirror of %s" % (
                other, macros[other]["orient"], expected, previous_name))
            check.expect(abs(box[0] - previous[0]) < 1e-3, "%s is not in the column of %s" % (other, name))
            # a flipped half stands half an M4 pitch off an upright one, so that both have their pins on tracks
            space = box[1] - previous[3] if north else previous[1] - box[3]
            check.expect(spacing - 1e-3 < space < spacing + 0.048 - 1e-3, "%s stands %.3f um from %s towards the core edge, not %.3f" % (
                other, space, previous_name, spacing))
            previous, previous_name = box, other


def read_pin_file(path):
    if not os.path.isfile(path):
        raise CannotRun("no pin file %s" % path)
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"place_pin -pin_name \{(.+?)\} -layer (\S+) -location \{(\S+) (\S+)\}", line)
            if not match:
                raise CannotRun("unread line in %s: %s" % (path, line.strip()))
            pins[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    return pins


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def check_chains(check, design, settings, directions, fault=None):
    components, nets = design["components"], design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if directions.get(components.get(inst, {}).get("master"), {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_port(net):
        for _ in range(32):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|HB)", master):
                net = pin_net.get((inst, "A"))
            else:
                return None
        return None

    def reached(net):
        """SI pins and ports that a net reaches through buffers and inverters, which repair may add."""
        found, frontier = [], [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" or pin == "SI":
                        found.append((inst, pin))
                    elif re.match(r"(BUF|INV|HB)", components.get(inst, {}).get("master", "")) and pin == "A":
                        out = [p for p, d in directions[components[inst]["master"]].items() if d == "OUTPUT"]
                        following += [pin_net[(inst, p)] for p in out if (inst, p) in pin_net]
            frontier = following
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    if fault == "unlink":
        unlink(design, pin_net, reached, scan_flops)
    seen = set()
    count = int(settings["scan_chains"])
    for index in range(count):
        net = "scan_in[%d]" % index
        length, domains, ends = 0, set(), False
        while net is not None:
            targets = reached(net)
            loads = [inst for inst, pin in targets if pin == "SI" and inst in scan_flops]
            ends = ("PIN", "scan_out[%d]" % index) in targets
            if len(loads) != 1:
                check.expect(ends, "chain %d stops after %d flops at a net with %d scan inputs" % (index, length, len(loads)))
                break
            inst = loads[0]
            if not check.expect(inst not in seen, "chain %d runs into a flop of another chain" % index):
                break
            seen.add(inst)
            length += 1
            domains.add(clock_port(pin_net.get((inst, "CLK"))))
            net = pin_net.get((inst, "QN"))
        check.expect(ends, "chain %d does not end on scan_out[%d]" % (index, index))
        check.expect(0 < length <= int(settings["max_chain_length"]), "chain %d has %d flops" % (index, length))
        expected = "clk_ring" if index == int(settings["ring_chain"]) else "clk_core"
        check.expect(domains == {expected}, "chain %d mixes or misses its domain: %s" % (index, sorted(map(str, domains))))
        print("chain %2d: %4d flops on %s" % (index, length, ",".join(sorted(map(str, domains)))))
    # the specification's spare flops stay off the chains until a metal change stitches them in
    spares = {name for name in scan_flops - seen if name.startswith("spare")}
    print("spare scan flops on no chain, passed: %d" % len(spares))
    loose = sorted(scan_flops - seen - spares)
    check.expect(not loose, "%d scan flops are on no chain%s" % (len(loose), ", among them %s" % loose[0] if loose else ""))


def unlink(design, pin_net, reached, scan_flops):
    """Bypasses the middle flop of chain 0: the next flop takes its scan input net, and its own scan input is left open."""
    nets = design["nets"]
    flops, net = [], "scan_in[0]"
    while net is not None:
        loads = [inst for inst, pin in reached(net) if pin == "SI" and inst in scan_flops]
        if len(loads) != 1 or loads[0] in flops:
            break
        flops.append(loads[0])
        net = pin_net.get((loads[0], "QN"))
    if len(flops) < 3:
        raise CannotRun("chain 0 has %d flops to trace, too few to unlink one" % len(flops))
    flop, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    net, old = pin_net.pop((flop, "SI")), pin_net[(following, "SI")]
    pin_net[(following, "SI")] = net
    nets[net] = [(following, "SI") if load == (flop, "SI") else load for load in nets[net]]
    nets[old] = [load for load in nets[old] if load != (following, "SI")]
    print("fault unlink: %s bypassed on chain 0, %s takes its scan input net %s" % (flop, following, net))


def damage(design, fault, blocks):
    components = design["components"]
    macros = sorted(name for name, c in components.items() if c["master"] in blocks)
    if fault == "orientation":
        bank = next(name for name in macros if bank_index(name) == 0)
        components[bank]["orient"] = "R0"
    elif fault == "keepout":
        cell = next(name for name, c in components.items() if c["master"] not in blocks)
        bank = components[macros[0]]
        components[cell].update(x=bank["x"] + 1.0, y=bank["y"] + 1.0)
    elif fault == "pin_moved":
        design["pins"]["rpt_ready"]["y"] += 0.048
    elif fault == "pin_swapped":
        pins = design["pins"]
        pins["rpt_ready"]["y"], pins["rpt_valid"]["y"] = pins["rpt_valid"]["y"], pins["rpt_ready"]["y"]
    elif fault == "pin_side":
        design["pins"]["rpt_valid"]["x"] = design["die"][0]
    elif fault == "band":
        layer, x0, y0, x1, y1 = next(b for b in design["blockages"] if b[0] == "M7")
        design["special_shapes"].append(("M7", x0 + 1.0, x0 + 1.544, ""))
    elif fault == "wire":
        layer, x0, y0, x1, y1 = next(b for b in design["blockages"] if b[0] == "M7")
        design["wires"].append(("M7", (x0 + x1) / 2, (x0 + x1) / 2))
    elif fault == "outline":
        # the outline frozen first, whose core and not die was 1.6:1
        x0, y0 = design["die"][:2]
        design["die"] = [x0, y0, x0 + 193.158, y0 + 122.580]
    elif fault == "slice":
        name = next(name for name, c in components.items() if c["status"] == "FIXED" and "xbar" in name)
        components[name]["status"] = "PLACED"


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("FAIL cannot run: %s" % error)
        sys.exit(2)
