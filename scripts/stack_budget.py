#!/usr/bin/env python3
"""Routing tracks of the part with 128-word memories: release 1.4's routed demand against the outline with each
bank's two halves stacked in its column, by cut and layer."""

import argparse
import os
import re
import sys
from collections import defaultdict

import track_budget as budget
from track_budget import dbu, um, usage

HALF_LEF = os.path.join(budget.LEF_DIR, "fakeram7_128x64.lef")


def signal_pins(path):
    """Signal pin names of a macro with the y of each pin's centre in the macro's own frame, in um."""
    if not os.path.isfile(path):
        raise budget.CannotRun("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        pins[name] = (float(rect.group(2)) + float(rect.group(4))) / 2
    if not size or not pins:
        raise budget.CannotRun("%s has no size or no signal pins" % path)
    return (float(size.group(1)), float(size.group(2))), pins


def bank_masters(path):
    """Macro masters placed in a DEF, whose LEF files stand beside the kit's other LEFs."""
    masters = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(fakeram\w+)", line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        raise budget.CannotRun("%s places no SRAM macro" % path)
    return [os.path.join(budget.LEF_DIR, master + ".lef") for master in sorted(masters)]


def measure(layout, lef, cut, power_by_layer, plan, window):
    """Demand and capacity of one cut, by crossing layer."""
    demand, _ = budget.measure_demand(layout, lef, [cut])
    rows = {}
    for layer in budget.crossing_layers(lef, cut["axis"]):
        tracks = budget.layer_tracks(layout, lef, layer, cut["axis"])
        capacity = budget.measure_capacity(cut, layer, tracks, lef, power_by_layer, plan["bands"], plan["obstructions"], window)
        rows[layer] = (demand[(0, layer)], capacity)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="release 1.4's routed DEF")
    parser.add_argument("--half-lef", default=HALF_LEF, help="LEF of the 128-word macro")
    parser.add_argument("--window", type=float, default=0.3)
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--edge", type=float, default=1.0, help="distance of the pin-edge cut from the macro edge (um)")
    args = parser.parse_args()
    try:
        run(args)
    except budget.CannotRun as error:
        print("FAIL cannot run: %s" % error)
        return 2
    except budget.Failed as error:
        print("FAIL %s" % error)
        return 1
    return 0


def run(args):
    lef = {"layers": {}, "vias": {}, "macros": {}}
    budget.read_lef([budget.TECH_LEF] + bank_masters(args.def_file), lef)
    for layer in budget.SIGNAL_LAYERS:
        lef["layers"][layer].setdefault("pitch", 0)
    layout = budget.read_def(args.def_file, lef, None)
    for layer in budget.SIGNAL_LAYERS:
        if not lef["layers"][layer]["pitch"]:
            tracks = sorted(layout["tracks"].get((layer, "Y"), ()) or layout["tracks"].get((layer, "X"), ()))
            lef["layers"][layer]["pitch"] = min(b - a for a, b in zip(tracks, tracks[1:]))
    plan = budget.floorplan(layout)
    power_by_layer = defaultdict(list)
    for shape in layout["power"]:
        power_by_layer[shape[0]].append(shape)
    window = dbu(args.window)
    keep = 1.0 - args.adjustment

    # the stacked outline: the same core and columns, two halves from each core edge
    (half_width, half_height), half_pins = signal_pins(args.half_lef)
    bank_lef = bank_masters(args.def_file)[0]
    (_, bank_height), bank_pins = signal_pins(bank_lef)
    core = plan["core"]
    stack = 2 * dbu(half_height)
    south_y = budget.snap(core[1], dbu(budget.SOUTH_PHASE), "up")
    north_y = budget.snap(core[3] - stack, 0, "down")
    outline = {"south_top": south_y + stack, "north_bottom": north_y,
               "south_boundary": south_y + dbu(half_height), "north_boundary": north_y + dbu(half_height)}
    old_band = plan["north_bottom"] - plan["south_top"]
    new_band = outline["north_bottom"] - outline["south_top"]

    # pins beyond the halves' boundary, counted from the core edge: release 1.4's bank with its read pins toward the
    # lane band, and the far half, all of whose pins lie beyond it
    level = half_height
    old_beyond = sum(1 for y in bank_pins.values() if bank_height - y < level)
    new_beyond = len(half_pins)
    per_um_old = len(bank_pins) / bank_height
    per_um_new = 2 * len(half_pins) / (2 * half_height)

    print("layout %s" % args.def_file)
    print("macros: release 1.4 %s (%d signal pins over %.2f um), halves %s (%d signal pins over %.2f um each, "
          "%.2f x %.2f um)" % (os.path.basename(bank_lef), len(bank_pins), bank_height, os.path.basename(args.half_lef),
                               len(half_pins), half_height, half_width, half_height))
    print("pins per um of the gap's edge: %.2f in release 1.4, %.2f stacked (%.2f times)" % (
        per_um_old, per_um_new, per_um_new / per_um_old))
    print("lane band %.3f um in release 1.4, %.3f um stacked; mouths at %.3f and %.3f um, halves' boundary at %.3f and "
          "%.3f um" % (um(old_band), um(new_band), um(outline["south_top"]), um(outline["north_bottom"]),
                       um(outline["south_boundary"]), um(outline["north_boundary"])))
    print("bank pins beyond %.1f um of the core edge: %d in release 1.4, %d stacked (the far half), %+d a bank" % (
        level, old_beyond, new_beyond, new_beyond - old_beyond))
    print()

    # banks whose pins open into each gap and row, from the macros' pin sides
    columns = plan["columns"]
    sides = pin_sides(args.def_file, plan)

    mux_cases = (("read multiplexer at the mouth", 0), ("read multiplexer in the lane band", 64))
    print("%-30s %-5s %6s %6s %7s %6s %6s %7s %7s %7s %7s" % (
        "cut", "layer", "used", "free", "release", "added", "free", "stacked", "router", "stacked", "router"))
    print("%-30s %-5s %6s %6s %7s %6s %6s %7s %7s %7s %7s" % (
        "", "", "1.4", "1.4", "1.4", "a bank", "new", "mux gap", "", "mux band", ""))
    summary = []
    for gap in range(len(columns) - 1):
        left, right = columns[gap], columns[gap + 1]
        for row in ("south", "north"):
            banks = sum(1 for column, side in sides.get(row, []) if (column == gap and side == "east")
                        or (column == gap + 1 and side == "west"))
            old_level = plan["south_top"] if row == "south" else plan["north_bottom"]
            new_level = outline["south_top"] if row == "south" else outline["north_bottom"]
            boundary = outline["south_boundary"] if row == "south" else outline["north_boundary"]
            old = measure(layout, lef, {"name": "mouth", "axis": "h", "at": old_level, "span": (left[1], right[0])},
                          power_by_layer, plan, window)
            new = measure(layout, lef, {"name": "mouth", "axis": "h", "at": new_level, "span": (left[1], right[0])},
                          power_by_layer, plan, window)
            far = measure(layout, lef, {"name": "far", "axis": "h", "at": boundary, "span": (left[1], right[0])},
                          power_by_layer, plan, window)
            # the added wires go to the layer that carries most of the cut's demand, spread over all by share
            for name, rows, base, added in (
                    ("gap %d-%d %s mouth" % (gap, gap + 1, row), new, old, [2 * banks, (2 + 64) * banks]),
                    ("gap %d-%d %s far half" % (gap, gap + 1, row), far, far,
                     [(new_beyond - old_beyond) * banks] * 2)):
                total_used = sum(base[layer][0]["tracks"] for layer in rows)
                total_free = sum(rows[layer][1]["capacity"] for layer in rows)
                for layer in rows:
                    used = base[layer][0]["tracks"]
                    free_old = base[layer][1]["capacity"]
                    free_new = rows[layer][1]["capacity"]
                    share = free_new / total_free
                    stacked = [used + added_case * share for added_case in added]
                    line = "%-30s %-5s %6d %6d %6.1f%% %6d %6d %6.1f%% %6.1f%% %6.1f%% %6.1f%%" % (
                        name, layer, used, free_old, usage(used, free_old), round(added[1] / banks) if banks else 0,
                        free_new, usage(stacked[0], free_new), usage(stacked[0], free_new * keep),
                        usage(stacked[1], free_new), usage(stacked[1], free_new * keep))
                    print(line)
                    summary.append((name, layer, usage(used, free_old), usage(stacked[0], free_new),
                                    usage(stacked[1], free_new)))
                stacked_all = [total_used + value for value in added]
                print("%-30s %-5s %6d %6d %6.1f%% %6s %6d %6.1f%% %6.1f%% %6.1f%% %6.1f%%" % (
                    name, "all", total_used, sum(base[layer][1]["capacity"] for layer in base),
                    usage(total_used, sum(base[layer][1]["capacity"] for layer in base)), "%d bk" % banks, total_free,
                    usage(stacked_all[0], total_free), usage(stacked_all[0], total_free * keep),
                    usage(stacked_all[1], total_free), usage(stacked_all[1], total_free * keep)))

    # lane band: release 1.4's crossings held, over the shorter band
    names = ["west", "middle", "east"]
    for index, (x0, x1) in enumerate(columns):
        centre = (x0 + x1) // 2
        old = measure(layout, lef, {"name": "lane", "axis": "v", "at": centre,
                                    "span": (plan["south_top"], plan["north_bottom"])}, power_by_layer, plan, window)
        new = measure(layout, lef, {"name": "lane", "axis": "v", "at": centre,
                                    "span": (outline["south_top"], outline["north_bottom"])}, power_by_layer, plan, window)
        name = "lane band, %s column" % names[index]
        for layer in old:
            used = old[layer][0]["tracks"]
            free_old, free_new = old[layer][1]["capacity"], new[layer][1]["capacity"]
            print("%-30s %-5s %6d %6d %6.1f%% %6s %6d %6.1f%% %6.1f%% %6.1f%% %6.1f%%" % (
                name, layer, used, free_old, usage(used, free_old), "-", free_new, usage(used, free_new),
                usage(used, free_new * keep), usage(used, free_new), usage(used, free_new * keep)))
            summary.append((name, layer, usage(used, free_old), usage(used, free_new), usage(used, free_new)))

    # the pin edge in the gap beside each half: the halves' pins leave on M4 into a cut 1 um out from the macros
    print()
    print("pin edge, a vertical cut %.1f um into the gap from the bank edge, over the far half's height" % args.edge)
    print("%-30s %-5s %6s %6s %7s %6s %7s %7s" % ("cut", "layer", "used", "free", "release", "pins", "stacked", "router"))
    for row in ("south", "north"):
        for column, side in sides.get(row, []):
            x0, x1 = columns[column]
            at = x1 + dbu(args.edge) if side == "east" else x0 - dbu(args.edge)
            span = (south_y, outline["south_boundary"]) if row == "south" else (outline["north_boundary"], north_y + stack)
            rows = measure(layout, lef, {"name": "edge", "axis": "v", "at": at, "span": span}, power_by_layer, plan, window)
            old_pins = sum(1 for y in bank_pins.values() if bank_height - y < level)
            for layer in rows:
                used = rows[layer][0]["tracks"]
                free = rows[layer][1]["capacity"]
                new_used = used + (len(half_pins) - old_pins if layer == "M4" else 0)
                print("%-30s %-5s %6d %6d %6.1f%% %6s %6.1f%% %6.1f%%" % (
                    "column %d %s, %s side" % (column, row, side), layer, used, free, usage(used, free),
                    "%d>%d" % (old_pins, len(half_pins)) if layer == "M4" else "", usage(new_used, free),
                    usage(new_used, free * keep)))
    print()
    worst = max(summary, key=lambda item: item[4])
    print("worst cut stacked: %s %s at %.1f%% with the multiplexer in the lane band, %.1f%% with it at the mouth "
          "(release 1.4 there %.1f%%)" % (worst[0], worst[1], worst[4], worst[3], worst[2]))
    worst_release = max(summary, key=lambda item: item[2])
    print("worst cut of release 1.4: %s %s at %.1f%%" % (worst_release[0], worst_release[1], worst_release[2]))


def pin_sides(path, plan):
    """(column, side) of each grid bank by row, from its orientation: N and FS put the pins west, FN and S east."""
    sides = defaultdict(list)
    core = plan["core"]
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and "fakeram" in line:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                if x >= plan["east_edge"]:
                    continue
                column = next(index for index, (x0, x1) in enumerate(plan["columns"]) if x0 <= x < x1)
                row = "north" if y > (core[1] + core[3]) // 2 else "south"
                sides[row].append((column, "west" if orient in ("N", "FS") else "east"))
    for row in sides:
        sides[row].sort()
    return sides


if __name__ == "__main__":
    sys.exit(main())
