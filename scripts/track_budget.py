#!/usr/bin/env python3
"""Routing tracks at the bank gap mouths and across the lane band: demand and capacity by layer."""

import argparse
import math
import os
import re
import sys
from array import array
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
MACRO_LEF = os.path.join(LEF_DIR, "%s.lef" % os.environ.get("SRAM_CELL", "fakeram_256x64"))
CELL_LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_LAYERS = {"M1", "M2", "M3", "M4"}
FAULTS = ("no_nets", "no_power", "miss_cut")

# floorplan rules of flow/floorplan.tcl
PLACE_PITCH = 0.048
SOUTH_PHASE = 0.024
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


def um(value):
    return value / 1000.0


def dbu(value):
    return int(round(value * 1000))


# technology and macros

def lef_text(path):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.sub(r'"[^"]*"', "", text, flags=re.S)


def read_lef(paths, lef):
    for path in paths:
        layer = via = macro = pin = None
        obs = False
        skip = None
        pending = None
        current = None
        for line in lef_text(path).split("\n"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if pending is not None:
                pending.extend(words)
                if ";" in pending:
                    lef["layers"][layer]["table"] = spacing_table(pending[:pending.index(";")])
                    pending = None
                continue
            if skip:
                if words[0] == "END" and words[1:2] == [skip]:
                    skip = None
                continue
            head = words[0]
            if macro is None and via is None and layer is None:
                if head in ("VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    skip = words[1] if head in ("VIARULE", "NONDEFAULTRULE") else head
                elif head == "LAYER" and len(words) >= 2:
                    layer = words[1]
                    lef["layers"].setdefault(layer, {"order": len(lef["layers"])})
                elif head == "VIA" and len(words) >= 2:
                    via = words[1]
                    lef["vias"][via] = []
                elif head == "MACRO":
                    macro = words[1]
                    lef["macros"][macro] = {"class": None, "size": None, "obs": []}
                elif head == "SITE":
                    skip = words[1]
                continue
            if layer is not None:
                entry = lef["layers"][layer]
                if head == "END" and words[1:2] == [layer]:
                    layer = None
                elif head == "TYPE":
                    entry["type"] = words[1]
                elif head == "DIRECTION":
                    entry["direction"] = words[1]
                elif head == "PITCH":
                    entry["pitches"] = [dbu(float(word)) for word in words[1:] if word != ";"]
                elif head == "OFFSET":
                    entry["offset"] = dbu(float(words[1]))
                elif head == "WIDTH" and words[2:3] == [";"]:
                    entry.setdefault("width", dbu(float(words[1])))
                elif head == "SPACING" and words[2:3] == [";"]:
                    entry.setdefault("spacing", dbu(float(words[1])))
                elif head == "SPACINGTABLE":
                    if ";" in words:
                        entry["table"] = spacing_table(words[1:words.index(";")])
                    else:
                        pending = words[1:]
                continue
            if via is not None:
                if head == "END" and words[1:2] == [via]:
                    via = None
                elif head == "LAYER":
                    current = words[1]
                elif head == "RECT":
                    x0, y0, x1, y1 = (dbu(float(word)) for word in words[1:5])
                    lef["vias"][via].append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            entry = lef["macros"][macro]
            if pin is not None:
                if head == "END" and words[1:2] == [pin]:
                    pin = None
            elif obs:
                if head == "END":
                    obs = False
                elif head == "LAYER":
                    current = words[1]
                elif head == "RECT":
                    values = [word for word in words[1:] if word not in ("MASK", ";")]
                    if words[1] == "MASK":
                        values = values[1:]
                    x0, y0, x1, y1 = (dbu(float(word)) for word in values[:4])
                    entry["obs"].append((current, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif head == "END" and words[1:2] == [macro]:
                macro = None
            elif head == "CLASS":
                entry["class"] = words[1]
            elif head == "SIZE":
                entry["size"] = (dbu(float(words[1])), dbu(float(words[3])))
            elif head == "PIN":
                pin = words[1]
            elif head == "OBS":
                obs = True
    # a pitch pair is x then y, and the tracks that matter run along the preferred direction
    for entry in lef["layers"].values():
        pitches = entry.pop("pitches", None)
        if pitches:
            entry["pitch"] = pitches[-1] if entry.get("direction") == "HORIZONTAL" else pitches[0]
    return lef


def spacing_table(words):
    """Rows of (least width, spacing at the longest parallel run) of a PARALLELRUNLENGTH table."""
    starts = [index for index, word in enumerate(words) if word == "WIDTH"]
    rows = []
    for start, stop in zip(starts, starts[1:] + [len(words)]):
        values = [float(word) for word in words[start + 1:stop]]
        rows.append((dbu(values[0]), dbu(values[-1])))
    return rows


def spacing_for(layer, width):
    spacing = layer.get("spacing", 0)
    for least, value in layer.get("table", []):
        if width >= least:
            spacing = max(spacing, value)
    return spacing


# layout

ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
ROUTE_SPLIT = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\b|\bNEW\b")


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def route_elements(text):
    start = ROUTE_START.search(text)
    if not start:
        return
    for chunk in ROUTE_SPLIT.split(text[start.start():]):
        chunk = chunk.strip()
        if chunk:
            yield chunk


def walk_element(chunk):
    """Layer, optional width, wire segments and vias of one route element."""
    words = chunk.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    layer = words[0]
    width = None
    segments = []
    vias = []
    previous = None
    virtual = False
    index = 1
    if index < len(words) and re.fullmatch(r"-?\d+", words[index]):
        width = int(words[index])
        index += 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            index = close + 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                segments.append((previous[0], previous[1], x, y))
            previous = (x, y)
            virtual = False
            continue
        if word == "+":
            if words[index + 1:index + 2] in (["SHAPE"], ["STYLE"], ["MASK"]):
                index += 3
                continue
            break
        if word == "RECT":
            close = words.index(")", index)
            index = close + 1
            continue
        if word == "VIRTUAL":
            virtual = True
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif word != "TAPER" and previous is not None:
            vias.append((word, previous))
        index += 1
    return layer, width, segments, vias


def read_def(path, lef, fault):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    layout = {
        "die": None, "rows": [], "tracks": defaultdict(set), "vias": {}, "ndr": {}, "components": [],
        "blockages": [], "power": [], "segments": {}, "nets": [], "sections": set(),
    }
    for layer in SIGNAL_LAYERS:
        layout["segments"][layer] = array("l")
    section = None
    body = []

    def close_section(name, lines):
        if name == "VIAS":
            read_vias(lines, layout)
        elif name == "NONDEFAULTRULES":
            read_rules(lines, layout)
        elif name == "COMPONENTS":
            read_components(lines, layout, lef)
        elif name == "BLOCKAGES":
            read_blockages(lines, layout)
        elif name == "SPECIALNETS" and fault != "no_power":
            read_power(lines, layout, lef)

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                head = words[0]
                if head == "DIEAREA":
                    values = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    layout["die"] = (values[0], values[1], values[2], values[3])
                elif head == "ROW":
                    layout["rows"].append(stripped)
                elif head == "TRACKS":
                    axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                    layout["tracks"][(layer, axis)].update(range(start, start + count * step, step))
                elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS", "PINS"):
                    section = head
                    layout["sections"].add(head)
                    body = []
                continue
            if stripped.startswith("END " + section):
                if section != "NETS":
                    close_section(section, body)
                section = None
                body = []
                continue
            if section == "NETS":
                body.append(stripped)
                if stripped.endswith(";"):
                    if fault != "no_nets":
                        read_net(" ".join(body), layout)
                    body = []
            elif section != "PINS":
                body.append(stripped)
    for needed in ("DIEAREA", "ROW", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        present = {"DIEAREA": layout["die"] is not None, "ROW": bool(layout["rows"])}.get(needed, needed in layout["sections"])
        if not present:
            raise CannotRun("%s has no %s section" % (path, needed))
    return layout


def read_vias(lines, layout):
    for text in statements(lines):
        name = text.split()[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?\+\s*CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", text)
        if rule:
            cut_x, cut_y, bottom, _, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", text)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", text)
            origin_x, origin_y = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            offset = re.search(r"\+\s*OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", text)
            offsets = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
            half_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / 2
            half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2
            for layer, extra_x, extra_y, shift_x, shift_y in (
                    (bottom, int(bottom_x), int(bottom_y), offsets[0], offsets[1]),
                    (top, int(top_x), int(top_y), offsets[2], offsets[3])):
                centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                shapes.append((layer, int(centre_x - half_x - extra_x), int(centre_y - half_y - extra_y),
                               int(centre_x + half_x + extra_x), int(centre_y + half_y + extra_y)))
        layout["vias"][name] = shapes


def read_rules(lines, layout):
    for text in statements(lines):
        name = text.split()[1]
        layout["ndr"][name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                               re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)\s+SPACING\s+(\d+)", text)}


def orient_box(box, size, orient, x, y):
    """A master's rectangle placed at (x, y) with the DEF orientation."""
    width, height = size
    x0, y0, x1, y1 = box
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        corners.append((qx, qy))
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def read_components(lines, layout, lef):
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for text in statements(lines):
        match = placed.match(text)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        entry = lef["macros"].get(master)
        if entry is None or entry["size"] is None:
            continue
        x, y = int(x), int(y)
        box = orient_box((0, 0) + entry["size"], entry["size"], orient, x, y)
        obs = [(layer,) + orient_box(rect, entry["size"], orient, x, y) for layer, *rect in entry["obs"]]
        layout["components"].append({"name": name, "master": master, "class": entry["class"], "box": box, "obs": obs})


def read_blockages(lines, layout):
    for text in statements(lines):
        match = re.search(r"LAYER\s+(\S+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            layer = match.group(1)
            x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            layout["blockages"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def read_power(lines, layout, lef):
    """Power shapes as (layer, x0, y0, x1, y1, kind), kind being wire, rail or via."""
    for text in statements(lines):
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            layout["power"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), "via"))
        for chunk in route_elements(text):
            layer, width, segments, vias = walk_element(chunk)
            kind = "rail" if "FOLLOWPIN" in chunk else "wire"
            if "DRCFILL" in chunk:
                kind = "via"
            half = (width or 0) // 2
            for x0, y0, x1, y1 in segments:
                if not width:
                    continue
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                layout["power"].append((layer,) + box + (kind,))
            for name, (x, y) in vias:
                shapes = layout["vias"].get(name) or lef["vias"].get(name)
                if shapes is None:
                    raise CannotRun("via %s of the power grid has no definition" % name)
                for via_layer, a0, b0, a1, b1 in shapes:
                    layout["power"].append((via_layer, x + a0, y + b0, x + a1, y + b1, "via"))


def read_net(text, layout):
    use = re.search(r"\+\s*USE\s+(\w+)", text)
    use = use.group(1) if use else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
    index = len(layout["nets"])
    layout["nets"].append((text.split()[1], use == "CLOCK", rule.group(1) if rule else None))
    for chunk in route_elements(text):
        layer, _, segments, _ = walk_element(chunk)
        store = layout["segments"].get(layer)
        if store is None:
            continue
        for x0, y0, x1, y1 in segments:
            if x0 != x1 or y0 != y1:
                store.extend((x0, y0, x1, y1, index))


def core_box(layout):
    x0 = y0 = None
    x1 = y1 = None
    heights = set()
    for text in layout["rows"]:
        words = text.split()
        x, y = int(words[3]), int(words[4])
        count = int(words[7]) if words[6] == "DO" else 1
        step = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = max(x1 or x, x + count * step)
        y1 = max(y1 or y, y)
        heights.add(y)
    ordered = sorted(heights)
    height = min((b - a for a, b in zip(ordered, ordered[1:])), default=dbu(ROW_HEIGHT))
    return (x0, y0, x1, y1 + height)


# floorplan from the placed macros

def floorplan(layout):
    core = core_box(layout)
    blocks = [item for item in layout["components"] if item["class"] == "BLOCK"]
    if not blocks:
        raise CannotRun("no CLASS BLOCK macro is placed in the layout")
    tolerance = dbu(1.0)
    east = [item for item in blocks if item["box"][2] >= core[2] - tolerance]
    grid = [item for item in blocks if item not in east]
    columns = []
    for item in sorted(grid, key=lambda entry: entry["box"][0]):
        if columns and item["box"][0] < columns[-1][1]:
            columns[-1] = (columns[-1][0], max(columns[-1][1], item["box"][2]))
        else:
            columns.append((item["box"][0], item["box"][2]))
    if len(columns) < 2:
        raise CannotRun("fewer than two bank columns among the macros")
    south = [item for item in grid if item["box"][1] <= core[1] + tolerance]
    north = [item for item in grid if item["box"][3] >= core[3] - tolerance]
    if not south or not north:
        raise CannotRun("the banks do not stand in a north and a south row")
    width = blocks[0]["box"][2] - blocks[0]["box"][0]
    height = blocks[0]["box"][3] - blocks[0]["box"][1]
    obstructions = defaultdict(list)
    for item in blocks:
        for layer, *box in item["obs"]:
            obstructions[layer].append(tuple(box))
    return {
        "core": core, "die": layout["die"], "columns": columns,
        "south_top": max(item["box"][3] for item in south), "north_bottom": min(item["box"][1] for item in north),
        "macros": [item["box"] for item in blocks], "bank": (width, height), "obstructions": obstructions,
        "obstruction_layers": sorted(obstructions),
        "bands": sorted((x0, x1) for layer, x0, y0, x1, y1 in layout["blockages"] if layer == "M7"),
        "east_edge": columns[-1][1],
    }


def cut_lines(plan, shift=0):
    """Horizontal cuts (h) at the gap mouths, vertical ones (v) across the lane band at the column centres."""
    cuts = []
    names = ["west", "middle", "east"] if len(plan["columns"]) == 3 else ["column %d" % index for index in range(len(plan["columns"]))]
    for index, (left, right) in enumerate(zip(plan["columns"], plan["columns"][1:])):
        for row, level in (("south", plan["south_top"]), ("north", plan["north_bottom"])):
            cuts.append({"name": "gap %d-%d %s mouth" % (index, index + 1, row), "kind": "mouth", "gap": index,
                         "axis": "h", "at": level + shift, "span": (left[1], right[0])})
    for name, (x0, x1) in zip(names, plan["columns"]):
        cuts.append({"name": "lane band, %s column" % name, "kind": "lane", "axis": "v", "at": (x0 + x1) // 2 + shift,
                     "span": (plan["south_top"], plan["north_bottom"])})
    return cuts


def crossing_layers(lef, axis):
    wanted = "VERTICAL" if axis == "h" else "HORIZONTAL"
    return [layer for layer in SIGNAL_LAYERS if lef["layers"].get(layer, {}).get("direction") == wanted]


# demand

def measure_demand(layout, lef, cuts):
    by_layer = defaultdict(list)
    for index, cut in enumerate(cuts):
        for layer in SIGNAL_LAYERS:
            by_layer[layer].append((index, cut))
    result = defaultdict(lambda: {"nets": set(), "segments": 0, "clock_nets": set(), "clock_tracks": 0, "tracks": 0,
                                  "positions": []})
    off_direction = defaultdict(int)
    nets = layout["nets"]
    for layer, store in layout["segments"].items():
        pitch = lef["layers"][layer]["pitch"]
        horizontal = [(index, cut["at"], cut["span"]) for index, cut in by_layer[layer] if cut["axis"] == "h"]
        vertical = [(index, cut["at"], cut["span"]) for index, cut in by_layer[layer] if cut["axis"] == "v"]
        direction = lef["layers"][layer]["direction"]
        for offset in range(0, len(store), 5):
            x0, y0, x1, y1, net = store[offset:offset + 5]
            if x0 == x1:
                low, high = (y0, y1) if y0 < y1 else (y1, y0)
                for index, at, (a, b) in horizontal:
                    if low <= at < high and a < x0 < b:
                        count(result[(index, layer)], nets[net], layout, layer, pitch, x0)
                        if direction != "VERTICAL":
                            off_direction[index] += 1
            elif y0 == y1:
                low, high = (x0, x1) if x0 < x1 else (x1, x0)
                for index, at, (a, b) in vertical:
                    if low <= at < high and a < y0 < b:
                        count(result[(index, layer)], nets[net], layout, layer, pitch, y0)
                        if direction != "HORIZONTAL":
                            off_direction[index] += 1
    return result, off_direction


def count(entry, net, layout, layer, pitch, position):
    name, clock, rule = net
    weight = 1
    if rule and layer in layout["ndr"].get(rule, {}):
        width, spacing = layout["ndr"][rule][layer]
        weight = max(1, math.ceil((width + spacing) / pitch - 1e-6))
    if clock:
        entry["clock_nets"].add(name)
        entry["clock_tracks"] += weight
    else:
        entry["nets"].add(name)
        entry["segments"] += 1
    entry["tracks"] += weight
    entry["positions"].append((position, weight))


def peak_usage(entry, capacity, span, window):
    """Worst usage over windows of the given width stepped along the cut by a quarter of it."""
    worst = 0.0
    start = span[0]
    while start < span[1]:
        stop = min(start + window, span[1])
        low = max(span[0], stop - window)
        used = sum(weight for position, weight in entry["positions"] if low <= position < stop)
        free = sum(1 for track in capacity["free"] if low <= track < stop)
        if used:
            worst = max(worst, usage(used, free))
        start += window // 4
    return worst


# capacity

def layer_tracks(layout, lef, layer, axis):
    """Track positions across a cut: x for a horizontal cut, y for a vertical one."""
    grid_axis = "X" if axis == "h" else "Y"
    tracks = layout["tracks"].get((layer, grid_axis))
    if tracks:
        return sorted(tracks)
    entry = lef["layers"][layer]
    limit = layout["die"][2] if axis == "h" else layout["die"][3]
    return list(range(entry.get("offset", 0), limit, entry["pitch"]))


def measure_capacity(cut, layer, tracks, lef, power, bands, macros, window, skip_via=None, power_at=None):
    """Free tracks across the cut after the bands, the macros and the power shapes, with each count."""
    entry = lef["layers"][layer]
    half_wire = entry["width"] / 2
    at = cut["at"] if power_at is None else power_at
    a, b = cut["span"]
    along = (0, 2) if cut["axis"] == "h" else (1, 3)
    normal = (1, 3) if cut["axis"] == "h" else (0, 2)
    inside = [track for track in tracks if a < track < b]

    def intervals(shapes, position, reach, use_spacing):
        found = []
        for shape in shapes:
            if shape[normal[0]] - reach <= position <= shape[normal[1]] + reach:
                low, high = shape[along[0]], shape[along[1]]
                width = min(shape[2] - shape[0], shape[3] - shape[1])
                clearance = (spacing_for(entry, width) if use_spacing else 0) + half_wire
                found.append((low - clearance, high + clearance))
        return found

    band_shapes = [(x0, -10 ** 9, x1, 10 ** 9) for x0, x1 in bands] if layer == "M7" else []
    macro_shapes = macros.get(layer, []) if layer in MACRO_LAYERS else []
    low_reach, high_reach = at - window, at + window
    power_shapes = [shape[1:5] for shape in power.get(layer, ())
                    if shape[normal[0] + 1] <= high_reach and shape[normal[1] + 1] >= low_reach
                    and not (skip_via and skip_via(shape))]
    blocked = {"band": intervals(band_shapes, cut["at"], 0, True),
               "macro": intervals(macro_shapes, cut["at"], 0, True),
               "power": intervals(power_shapes, at, window, True)}
    counts = {"tracks": len(inside), "band": 0, "macro": 0, "power": 0, "free": []}
    for track in inside:
        for reason in ("band", "macro", "power"):
            if any(low < track < high for low, high in blocked[reason]):
                counts[reason] += 1
                break
        else:
            counts["free"].append(track)
    counts["capacity"] = counts["tracks"] - counts["band"] - counts["macro"] - counts["power"]
    return counts


# compact outline

def snap(value, phase, direction):
    pitch = dbu(PLACE_PITCH)
    steps = (value - phase) / pitch
    steps = math.floor(steps + 1e-6) if direction == "down" else math.ceil(steps - 1e-6)
    return phase + pitch * steps


def compact_plan(args, plan, gap):
    margin = dbu(args.margin)
    sites = math.ceil(args.core_width / SITE_WIDTH - 1e-6)
    rows = math.ceil(args.core_height / ROW_HEIGHT - 1e-6)
    core = (margin, margin, margin + sites * dbu(SITE_WIDTH), margin + rows * dbu(ROW_HEIGHT))
    width, height = plan["bank"]
    count = len(plan["columns"])
    gaps = list(gap) if isinstance(gap, (list, tuple)) else [gap] * (count - 1)
    left = [snap(core[0] + dbu(args.west_strip), 0, "up")]
    for value in gaps:
        left.append(snap(left[-1] + width + dbu(value), 0, "up"))
    columns = [(x, x + width) for x in left]
    north = snap(core[3] - height, 0, "down")
    south = snap(core[1], dbu(SOUTH_PHASE), "up")
    east = snap(core[2] - width, 0, "down")
    need = (core[2] - core[0]) / args.band_divisor + args.band_tracks * dbu(args.band_pitch)
    short = need - count * width
    widen = short / (2 * (count - 1)) + dbu(args.band_pitch) if short > 0 else 0
    bands = []
    for index, (x0, x1) in enumerate(columns):
        bands.append((int(round(x0 - (widen if index > 0 else 0))), int(round(x1 + (widen if index < count - 1 else 0)))))
    macros = []
    for x0, x1 in columns + [(east, east + width)]:
        macros.append((x0, south, x1, south + height))
        macros.append((x0, north, x1, north + height))
    return {
        "core": core, "die": (0, 0, core[2] + margin, core[3] + margin), "columns": columns,
        "south_top": south + height, "north_bottom": north, "macros": macros, "bank": plan["bank"],
        "bands": bands, "band_need": need, "widen": widen, "east_edge": columns[-1][1], "gap": gap,
        "obstructions": {layer: macros for layer in plan["obstruction_layers"]},
    }


def strap_lattice(layout, plan, pitch):
    """M7 strap positions of the layout as phases on the strap pitch from the core's west edge."""
    phases = {}
    for layer, x0, y0, x1, y1, kind in layout["power"]:
        if layer == "M7" and kind == "wire" and y1 - y0 > x1 - x0:
            phases[((x0 + x1) // 2 - plan["core"][0]) % pitch] = x1 - x0
    if not phases:
        raise Failed("the layout has no M7 straps to redraw")
    return [(phase, width, pitch) for phase, width in sorted(phases.items())]


def compact_power(power, outline, lattice):
    """The layout's power shapes below M7 and the M7 straps redrawn outside the new bands."""
    shapes = {layer: items for layer, items in power.items() if layer != "M7"}
    straps = shapes["M7"] = []
    core = outline["core"]
    for phase, width, pitch in lattice:
        centre = core[0] + phase
        while centre <= core[2]:
            x0, x1 = centre - width // 2, centre + width // 2
            if not any(x0 < band[1] and x1 > band[0] for band in outline["bands"]):
                straps.append(("M7", x0, core[1], x1, core[3], "wire"))
            centre += pitch
    return shapes


def reference_level(level, plan, margin, period):
    """A level in the measured layout's lane band, clear of its halos, at the same phase of the power grid."""
    low, high = plan["south_top"] + margin, plan["north_bottom"] - margin
    middle = (low + high) / 2
    best = None
    for step in range(-40, 41):
        candidate = level + step * period
        if low <= candidate <= high and (best is None or abs(candidate - middle) < abs(best - middle)):
            best = candidate
    return best


def east_density(outline, cell_area, halo):
    width, height = outline["bank"]
    core = outline["core"]
    east_width = core[2] - outline["east_edge"]
    region = um(east_width) * um(core[3] - core[1])
    lost = 2 * (um(width) + halo) * (um(height) + halo) + 2 * halo * (um(height) + halo)
    return um(east_width), cell_area / (region - lost)


def measured_east_cells(layout, plan):
    total = 0.0
    for item in layout["components"]:
        if item["class"] != "CORE" or item["master"].startswith("FILLER"):
            continue
        x0, y0, x1, y1 = item["box"]
        if x0 >= plan["east_edge"]:
            total += um(x1 - x0) * um(y1 - y0)
    return total


# report

def usage(tracks, capacity):
    return 100.0 * tracks / capacity if capacity > 0 else float("inf")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the layout")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--macro-lef", default=MACRO_LEF)
    parser.add_argument("--cell-lef", action="append", help="standard-cell LEF for the east region's cell area")
    parser.add_argument("--window", type=float, default=0.3,
                        help="power shapes within this distance of a cut block their tracks (um)")
    parser.add_argument("--adjustment", type=float, default=0.25, help="global route layer adjustment")
    parser.add_argument("--peak-window", type=float, default=2.28, help="stretch of a cut for the peak usage (um)")
    parser.add_argument("--core-width", type=float, default=179.8)
    parser.add_argument("--core-height", type=float, default=110.7)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--west-strip", type=float, default=16.2)
    parser.add_argument("--gaps", default="18,19,20,21,22",
                        help="gap widths to tabulate (um), a pair such as 21.8/18 for unequal gaps west to east")
    parser.add_argument("--search", default="18,30", help="range searched for the least gap (um)")
    parser.add_argument("--band-divisor", type=float, default=3.0, help="bands total the core width over this")
    parser.add_argument("--band-tracks", type=int, default=16)
    parser.add_argument("--band-pitch", type=float, default=0.064)
    parser.add_argument("--bar", action="append",
                        help="usage bar in percent, 'release' for the layout's worst cut or 'mouth' for its worst gap "
                             "mouth (repeatable)")
    parser.add_argument("--east-cells", type=float, default=3835.0, help="cell area of the east region (um2)")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--mesh-pitch", type=float, default=5.4, help="M5 and M6 mesh pitch (um)")
    parser.add_argument("--strap-pitch", type=float, default=10.8, help="M7 strap pitch (um)")
    parser.add_argument("--fault", choices=FAULTS)
    args = parser.parse_args()
    bars = args.bar or ["release", "mouth", "80"]
    for bar in bars:
        if bar not in ("release", "mouth") and not re.fullmatch(r"\d+(\.\d*)?", bar):
            parser.error("--bar takes a percentage, release or mouth")

    try:
        lef = {"layers": {}, "vias": {}, "macros": {}}
        read_lef([args.tech_lef, args.macro_lef], lef)
        cell_lefs = args.cell_lef if args.cell_lef is not None else CELL_LEFS
        read_lef(cell_lefs, lef)
        for layer in SIGNAL_LAYERS:
            entry = lef["layers"].get(layer)
            if not entry or "direction" not in entry or "width" not in entry:
                raise CannotRun("%s has no routing layer %s" % (args.tech_lef, layer))
            entry.setdefault("pitch", 0)
        if not any(entry["class"] == "BLOCK" for entry in lef["macros"].values()):
            raise CannotRun("%s has no CLASS BLOCK macro" % args.macro_lef)
        layout = read_def(args.def_file, lef, args.fault)
        for layer in SIGNAL_LAYERS:
            if not lef["layers"][layer]["pitch"]:
                tracks = sorted(layout["tracks"].get((layer, "Y"), ()) or layout["tracks"].get((layer, "X"), ()))
                lef["layers"][layer]["pitch"] = min((b - a for a, b in zip(tracks, tracks[1:])), default=36)
        plan = floorplan(layout)
        report(args, bars, lef, layout, plan)
    except CannotRun as error:
        print("FAIL cannot run: %s" % error)
        return 2
    except Failed as error:
        print("FAIL %s" % error)
        return 1
    return 0


def report(args, bars, lef, layout, plan):
    window = dbu(args.window)
    keep = 1.0 - args.adjustment
    shift = max(layout["die"][2], layout["die"][3]) + dbu(10.0) if args.fault == "miss_cut" else 0
    cuts = cut_lines(plan, shift)
    demand, off_direction = measure_demand(layout, lef, cuts)
    power_by_layer = defaultdict(list)
    for shape in layout["power"]:
        power_by_layer[shape[0]].append(shape)
    core = plan["core"]
    columns = plan["columns"]

    print("layout %s" % args.def_file)
    print("core %.3f x %.3f um at (%.3f, %.3f), die %.3f x %.3f um" % (
        um(core[2] - core[0]), um(core[3] - core[1]), um(core[0]), um(core[1]), um(layout["die"][2]), um(layout["die"][3])))
    print("bank columns %s, gaps %s um" % (
        " ".join("%.3f-%.3f" % (um(a), um(b)) for a, b in columns),
        " ".join("%.3f" % um(b[0] - a[1]) for a, b in zip(columns, columns[1:]))))
    print("south row top %.3f, north row bottom %.3f, lane band %.3f um" % (
        um(plan["south_top"]), um(plan["north_bottom"]), um(plan["north_bottom"] - plan["south_top"])))
    print("M7 bands %s (%.3f um), east region %.3f um" % (
        " ".join("%.3f-%.3f" % (um(a), um(b)) for a, b in plan["bands"]),
        um(sum(b - a for a, b in plan["bands"])), um(core[2] - plan["east_edge"])))
    print("nets read %d (%d clock), power shapes %d" % (
        len(layout["nets"]), sum(1 for net in layout["nets"] if net[1]), len(layout["power"])))
    print()

    peak_window = dbu(args.peak_window)
    print("layout measured: usage is used tracks over free tracks, router the same less the route adjustment, "
          "peak the worst %.2f um stretch of the cut" % args.peak_window)
    print("%-28s %-5s %6s %6s %5s %6s %6s %5s %5s %5s %6s %7s %7s %7s" % (
        "cut", "layer", "nets", "segs", "clock", "used", "tracks", "band", "macro", "power", "free", "usage", "router",
        "peak"))
    failures = []
    measured = {}
    power_seen = defaultdict(int)
    for index, cut in enumerate(cuts):
        totals = defaultdict(int)
        for layer in crossing_layers(lef, cut["axis"]):
            tracks = layer_tracks(layout, lef, layer, cut["axis"])
            capacity = measure_capacity(cut, layer, tracks, lef, power_by_layer, plan["bands"], plan["obstructions"], window)
            entry = demand[(index, layer)]
            measured[(cut["name"], layer)] = (entry, capacity)
            power_seen[layer] += capacity["power"]
            print("%-28s %-5s %6d %6d %5d %6d %6d %5d %5d %5d %6d %6.1f%% %6.1f%% %6.1f%%" % (
                cut["name"], layer, len(entry["nets"]), entry["segments"], len(entry["clock_nets"]), entry["tracks"],
                capacity["tracks"], capacity["band"], capacity["macro"], capacity["power"], capacity["capacity"],
                usage(entry["tracks"], capacity["capacity"]), usage(entry["tracks"], capacity["capacity"] * keep),
                peak_usage(entry, capacity, cut["span"], peak_window)))
            totals["nets"] += len(entry["nets"])
            totals["segs"] += entry["segments"]
            totals["clock"] += len(entry["clock_nets"])
            totals["used"] += entry["tracks"]
            for key in ("tracks", "band", "macro", "power", "capacity"):
                totals[key] += capacity[key]
        print("%-28s %-5s %6d %6d %5d %6d %6d %5d %5d %5d %6d %6.1f%% %6.1f%%" % (
            cut["name"], "all", totals["nets"], totals["segs"], totals["clock"], totals["used"], totals["tracks"],
            totals["band"], totals["macro"], totals["power"], totals["capacity"],
            usage(totals["used"], totals["capacity"]), usage(totals["used"], totals["capacity"] * keep)))
        low, high = (core[0], core[2]) if cut["axis"] == "v" else (core[1], core[3])
        if not low <= cut["at"] <= high:
            failures.append("%s: the cut lies outside the core" % cut["name"])
        if totals["segs"] == 0:
            failures.append("%s: no signal wire crosses the cut" % cut["name"])
        if totals["capacity"] <= 0:
            failures.append("%s: no free track across the cut" % cut["name"])
    if off_direction:
        print("wires across a cut in their layer's non-preferred direction: %s" % ", ".join(
            "%s %d" % (cuts[index]["name"], value) for index, value in sorted(off_direction.items())))
    for layer in ("M5", "M6"):
        if power_seen[layer] == 0:
            failures.append("no %s power shape blocks a track at any cut" % layer)
    if failures:
        raise Failed("; ".join(failures))

    mouths = [(name, layer) for (name, layer) in measured if "mouth" in name]
    worst_key = max(mouths, key=lambda key: usage(measured[key][0]["tracks"], measured[key][1]["capacity"]))
    worst = usage(measured[worst_key][0]["tracks"], measured[worst_key][1]["capacity"])
    lanes = [(name, layer) for (name, layer) in measured if "lane" in name]
    worst_lane_key = max(lanes, key=lambda key: usage(measured[key][0]["tracks"], measured[key][1]["capacity"]))
    worst_lane = usage(measured[worst_lane_key][0]["tracks"], measured[worst_lane_key][1]["capacity"])
    print("worst gap mouth: %s %s at %.1f%%, worst lane cut: %s %s at %.1f%%" % (
        worst_key[0], worst_key[1], worst, worst_lane_key[0], worst_lane_key[1], worst_lane))
    cells = measured_east_cells(layout, plan)
    gap_now = um(columns[1][0] - columns[0][1])
    width_now, density_now = east_density(dict(plan, bank=plan["bank"]), args.east_cells, args.halo)
    print("east region %.3f um: %.0f um2 of cells without fill in it, density %.1f%% for %.0f um2" % (
        width_now, cells, 100 * density_now, args.east_cells))
    print()

    # projection
    lattice = strap_lattice(layout, plan, dbu(args.strap_pitch))
    period = dbu(args.mesh_pitch)

    def project(outline):
        halos = [(x0 - dbu(args.halo), y0 - dbu(args.halo), x1 + dbu(args.halo), y1 + dbu(args.halo))
                 for x0, y0, x1, y1 in outline["macros"]]
        power = compact_power(power_by_layer, outline, lattice)
        rows = []
        for cut in cut_lines(outline):
            if cut["axis"] == "h":
                reference = reference_level(cut["at"], plan, dbu(args.halo) + window + dbu(0.3), period)
                if reference is None:
                    raise Failed("no level in the layout's lane band matches %s" % cut["name"])
                level = cut["at"]

                def skip(shape, level=level):
                    centre = (shape[1] + shape[3]) / 2
                    return shape[5] != "wire" and any(h[0] <= centre <= h[2] and h[1] <= level <= h[3] for h in halos)
            else:
                reference = None
                position = cut["at"]

                def skip(shape, position=position):
                    centre = (shape[2] + shape[4]) / 2
                    return shape[5] != "wire" and any(h[1] <= centre <= h[3] and h[0] <= position <= h[2] for h in halos)
            for layer in crossing_layers(lef, cut["axis"]):
                tracks = layer_tracks(layout, lef, layer, cut["axis"])
                capacity = measure_capacity(cut, layer, tracks, lef, power, outline["bands"], outline["obstructions"], window,
                                            skip, reference)
                entry = measured[(cut["name"], layer)][0]
                rows.append((cut, layer, entry["tracks"], capacity))
        return rows

    # the model redraws the measured outline first, so that its capacities can be compared with the measured ones
    check = argparse.Namespace(**vars(args))
    check.core_width, check.core_height = um(core[2] - core[0]), um(core[3] - core[1])
    model = compact_plan(check, plan, gap_now)
    differences = []
    for cut, layer, used, capacity in project(model):
        differences.append(capacity["capacity"] - measured[(cut["name"], layer)][1]["capacity"])
    print("model check, the measured outline redrawn: free tracks differ by %d to %+d per cut and layer (%d rows)" % (
        min(differences), max(differences), len(differences)))
    print()

    def outline_line(outline):
        east_width, density = east_density(outline, args.east_cells, args.halo)
        pairs = list(zip(outline["columns"], outline["columns"][1:]))
        return ("gaps %s um, columns at %s, bands %s (%.3f um of %.3f needed), M7 free in the gaps %s um, "
                "east region %.3f um at %.1f%%" % (
                    " ".join("%.3f" % um(b[0] - a[1]) for a, b in pairs),
                    " ".join("%.3f" % um(a) for a, _ in outline["columns"]),
                    " ".join("%.3f-%.3f" % (um(a), um(b)) for a, b in outline["bands"]),
                    um(sum(b - a for a, b in outline["bands"])), um(outline["band_need"]),
                    " ".join("%.3f" % um(b[0] - a[1]) for a, b in zip(outline["bands"], outline["bands"][1:])),
                    east_width, 100 * density))

    first = compact_plan(args, plan, float(args.gaps.split(",")[0].split("/")[0]))
    core_new = first["core"]
    print("compact outline: core %.3f x %.3f um, die %.3f x %.3f um, lane band %.3f um, demand held at the layout's" % (
        um(core_new[2] - core_new[0]), um(core_new[3] - core_new[1]), um(first["die"][2]), um(first["die"][3]),
        um(first["north_bottom"] - first["south_top"])))
    for text in args.gaps.split(","):
        gap = [float(value) for value in text.split("/")] if "/" in text else float(text)
        outline = compact_plan(args, plan, gap)
        rows = project(outline)
        print()
        print(outline_line(outline))
        print("%-28s %-5s %6s %6s %7s %7s %7s" % ("cut", "layer", "used", "free", "usage", "router", "release"))
        for cut, layer, used, capacity in rows:
            before = measured[(cut["name"], layer)]
            print("%-28s %-5s %6d %6d %6.1f%% %6.1f%% %6.1f%%" % (
                cut["name"], layer, used, capacity["capacity"], usage(used, capacity["capacity"]),
                usage(used, capacity["capacity"] * keep), usage(before[0]["tracks"], before[1]["capacity"])))

    # least gap per bar, stepping by the placement pitch that the columns snap to
    low, high = (float(value) for value in args.search.split(","))
    scan = []
    for step in range(int(round((high - low) / PLACE_PITCH)) + 1):
        outline = compact_plan(args, plan, low + step * PLACE_PITCH)
        if outline["bands"][1][0] - outline["bands"][0][1] <= 0:
            continue
        worst_by_gap = defaultdict(float)
        for cut, layer, used, capacity in project(outline):
            if cut["kind"] == "mouth":
                worst_by_gap[cut["gap"]] = max(worst_by_gap[cut["gap"]], usage(used, capacity["capacity"]))
        scan.append((low + step * PLACE_PITCH, outline, dict(worst_by_gap)))
    print()
    worst_any = max(worst, worst_lane)
    for bar in bars:
        limit = {"release": worst_any, "mouth": worst}.get(bar) or float(bar)
        label = {"release": "the layout's worst cut", "mouth": "the layout's worst gap mouth"}.get(bar, "fixed")
        print("bar %.1f%% (%s)" % (limit, label))
        least = {}
        for which in sorted(scan[0][2]) + [None]:
            # the least gap from which every wider one in the range passes
            steady = None
            for item in reversed(scan):
                if (max(item[2].values()) if which is None else item[2][which]) > limit:
                    break
                steady = item
            name = "both gaps" if which is None else "gap %d-%d" % (which, which + 1)
            if steady is None:
                print("  %s: no gap up to %.2f um keeps every layer within the bar" % (name, high))
                continue
            least[which] = steady[0]
            realised = [um(b[0] - a[1]) for a, b in zip(steady[1]["columns"], steady[1]["columns"][1:])]
            east_width, density = east_density(steady[1], args.east_cells, args.halo)
            print("  %s: least gap %.3f um (placed %s um), east region with both gaps so wide %.3f um at %.1f%%" % (
                name, steady[0], " and ".join("%.3f" % value for value in realised), east_width, 100 * density))
        if len(least) > 2 and least[0] != least[1]:
            outline = compact_plan(args, plan, [least[index] for index in sorted(key for key in least if key is not None)])
            rows = project(outline)
            top = max(usage(used, capacity["capacity"]) for cut, layer, used, capacity in rows if cut["kind"] == "mouth")
            east_width, density = east_density(outline, args.east_cells, args.halo)
            print("  unequal gaps %s: worst gap mouth %.1f%%, east region %.3f um at %.1f%%" % (
                " and ".join("%.3f" % um(b[0] - a[1]) for a, b in zip(outline["columns"], outline["columns"][1:])),
                top, east_width, 100 * density))
    lane_rows = [row for row in project(scan[0][1]) if row[0]["kind"] == "lane"]
    lane_worst = max(lane_rows, key=lambda row: usage(row[2], row[3]["capacity"]))
    middle = [row for row in lane_rows if "middle" in row[0]["name"]] or lane_rows
    print("lane band %.3f um (any gap): worst %s %s %.1f%%, middle column over all its layers %.1f%% "
          "(the layout %.1f%% and %.1f%% at %.3f um)" % (
              um(scan[0][1]["north_bottom"] - scan[0][1]["south_top"]), lane_worst[0]["name"], lane_worst[1],
              usage(lane_worst[2], lane_worst[3]["capacity"]),
              usage(sum(row[2] for row in middle), sum(row[3]["capacity"] for row in middle)), worst_lane,
              usage(sum(measured[(row[0]["name"], row[1])][0]["tracks"] for row in middle),
                    sum(measured[(row[0]["name"], row[1])][1]["capacity"] for row in middle)),
              um(plan["north_bottom"] - plan["south_top"])))

if __name__ == "__main__":
    sys.exit(main())
