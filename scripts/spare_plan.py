#!/usr/bin/env python3
"""Places the spare groups on free sites of a routed pucch_rx layout and writes the plan that the spare stage builds."""

import argparse
import math
import os
import re
import sys

import numpy

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "%s.lef" % os.environ.get("SRAM_CELL", "fakeram_256x64")]
ORIENT = {"N": "R0", "FS": "MX"}
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CannotRun(Exception):
    pass


def read_spare_settings(path):
    with open(path) as handle:
        text = handle.read()
    values = dict(re.findall(r"^set (spare_\w+) (\S+)\s*$", text, re.M))
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, re.M | re.S)
    fixed = re.search(r"^set spare_fixed_vt \{(.*?)\}", text, re.M)
    if not mix or not fixed:
        raise CannotRun("%s has no spare_mix or spare_fixed_vt" % path)
    words = mix.group(1).split()
    if not words or len(words) % 2:
        raise CannotRun("spare_mix in %s is not a list of kinds and cells" % path)
    values["mix"] = list(zip(words[0::2], words[1::2]))
    values["fixed_vt"] = dict(zip(fixed.group(1).split()[0::2], fixed.group(1).split()[1::2]))
    return values


def read_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(LEF_DIR, name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CannotRun("no cell sizes in %s" % LEF_DIR)
    return sizes


def section(text, name):
    start, end = text.find("\n%s " % name), text.find("\nEND %s" % name)
    if start < 0 or end < 0:
        raise CannotRun("no %s section" % name)
    return text[start:end]


def read_def(path, vias=False):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun("%s has no units" % path)
    layout = {"scale": int(units.group(1))}
    layout["rows"] = [(int(x), int(y), orient, int(count), int(step)) for x, y, orient, count, step in
                      re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (N|FS) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not layout["rows"]:
        raise CannotRun("%s has no rows" % path)
    layout["components"] = {
        name.replace("\\", ""): (master, int(x), int(y), orient) for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section(text, "COMPONENTS"),
            re.M)}
    layout["blockages"] = [tuple(map(int, box)) for box in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    if vias:
        layout["vias"] = [(int(x), int(y)) for x, y in re.findall(
            r"(?:ROUTED|NEW) M1 \( (-?\d+) (-?\d+) \) [A-Za-z]\w*", section(text, "NETS"))]
    return layout


class Sites:
    """Free sites of each row level, as one array a level over the die's site columns."""

    def __init__(self, layout, sizes):
        scale = layout["scale"]
        self.step = layout["rows"][0][4]
        self.height = round(sizes["TAPCELL_ASAP7_75t_L"][1] * scale)
        self.base = min(y for _, y, _, _, _ in layout["rows"])
        levels = max((y - self.base) // self.height for _, y, _, _, _ in layout["rows"]) + 1
        columns = max(x // self.step + count for x, _, _, count, _ in layout["rows"])
        self.free = numpy.zeros((levels, columns), dtype=bool)
        self.orient = {}
        for x, y, orient, count, step in layout["rows"]:
            if step != self.step or x % step or (y - self.base) % self.height:
                raise CannotRun("row at %d %d is off the site grid" % (x, y))
            level = (y - self.base) // self.height
            self.free[level, x // step:x // step + count] = True
            self.orient[level] = ORIENT[orient]
        for name, (master, x, y, _) in layout["components"].items():
            if master not in sizes:
                raise CannotRun("no size for %s of %s" % (master, name))
            width, height = sizes[master]
            self.block(x, y, x + round(width * scale), y + round(height * scale))
        for x0, y0, x1, y1 in layout["blockages"]:
            self.block(x0, y0, x1, y1)
        # a via of the start's routing marks its site taken, so that no spare lies over it
        for x, y in layout["vias"]:
            level = (y - self.base) // self.height
            if 0 <= level < self.free.shape[0]:
                self.free[level, max(0, (x - 1) // self.step):(x + 1) // self.step + 1] = False

    def block(self, x0, y0, x1, y1):
        first = max(0, (y0 - self.base) // self.height)
        last = min(self.free.shape[0], -(-(y1 - self.base) // self.height))
        self.free[first:last, max(0, x0 // self.step):-(-x1 // self.step)] = False

    def pack(self, levels, start, end, widths):
        """Sites for each width inside columns start to end of the levels, first fit, widest first, or None."""
        runs = []
        for level in levels:
            if level < 0 or level >= self.free.shape[0]:
                return None
            row = self.free[level, start:end]
            column = 0
            while column < len(row):
                if row[column]:
                    length = int(numpy.argmin(row[column:])) if not row[column:].all() else len(row) - column
                    runs.append([level, start + column, length])
                    column += length
                else:
                    column += 1
        if sum(run[2] for run in runs) < sum(widths):
            return None
        places = {}
        for index in sorted(range(len(widths)), key=lambda item: (-widths[item], item)):
            for run in runs:
                if run[2] >= widths[index]:
                    places[index] = (run[0], run[1])
                    run[1] += widths[index]
                    run[2] -= widths[index]
                    break
            else:
                return None
        # a group must stand on adjacent rows, so a window whose middle row takes no cell does not serve
        used = sorted({level for level, _ in places.values()})
        if used[-1] - used[0] != len(used) - 1:
            return None
        return places

    def take(self, level, column, width, free=False):
        self.free[level, column:column + width] = free


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the routed layout before fill")
    parser.add_argument("--swapped-from", required=True, help="DEF of the layout before the threshold-voltage swaps")
    parser.add_argument("--settings", default="eco/spare_settings.tcl")
    parser.add_argument("--search", type=float, help="reach of the window search in um, in place of spare_search")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        settings = read_spare_settings(args.settings)
        sizes = read_sizes()
        layout = read_def(args.start, vias=True)
        before = read_def(args.swapped_from)["components"]
    except (CannotRun, OSError) as error:
        print("SPARE PLAN FAIL %s" % error)
        return 1
    scale = layout["scale"]
    sites = Sites(layout, sizes)
    pitch = float(settings["spare_pitch"]) * scale
    reach_aim = float(settings["spare_reach_aim"]) * scale
    width_sites = round(float(settings["spare_width"]) * scale / sites.step)
    bands = list(range(2, int(settings["spare_max_rows"]) + 1))
    slvt_reach = float(settings["spare_slvt_reach"]) * scale
    search = (args.search if args.search else float(settings["spare_search"])) * scale

    # logic cells, and the cells that release 1.2 swapped to SLVT
    logic, swapped = [], []
    for name, (master, x, y, _) in layout["components"].items():
        if master not in sizes or NOT_LOGIC.match(master) or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        centre = (x + width * scale / 2, y + height * scale / 2)
        logic.append(centre)
        if master.endswith("_SL") and name in before and not before[name][0].endswith("_SL"):
            swapped.append(centre)
    logic = numpy.array(logic)
    swapped = numpy.array(swapped) if swapped else numpy.zeros((0, 2))

    kinds = settings["mix"]
    widths = []
    for kind, cell in kinds:
        master = "%s_ASAP7_75t_L" % cell
        if master not in sizes:
            raise SystemExit("SPARE PLAN FAIL no cell %s" % master)
        widths.append(round(sizes[master][0] * scale / sites.step))

    def window_near(x, y):
        """The free window nearest a point, as (distance, levels, start column, places), or None."""
        column = int(x // sites.step)
        level = int((y - sites.base) // sites.height)
        span = int(search // sites.step)
        rise = int(search // sites.height)
        candidates = []
        for rows in bands:
            for first in range(level - rise - rows, level + rise + 1):
                centre_y = sites.base + (first + rows / 2) * sites.height
                for start in range(column - span - width_sites // 2, column + span - width_sites // 2 + 1, 2):
                    distance = abs((start + width_sites / 2) * sites.step - x) + abs(centre_y - y)
                    if distance <= search and start >= 0:
                        candidates.append((distance, rows, first, start))
        for distance, rows, first, start in sorted(candidates):
            levels = list(range(first, first + rows))
            places = sites.pack(levels, start, start + width_sites, widths)
            if places:
                return distance, levels, start, places
        return None

    groups = []

    def add_group(window):
        _, levels, _, places = window
        cells = []
        for index, (kind, cell) in enumerate(kinds):
            level, column = places[index]
            sites.take(level, column, widths[index])
            cells.append((kind, cell, column * sites.step, sites.base + level * sites.height, sites.orient[level],
                          widths[index] * sites.step, level, column, widths[index]))
        x0 = min(cell[2] for cell in cells)
        x1 = max(cell[2] + cell[5] for cell in cells)
        y0 = min(cell[3] for cell in cells)
        y1 = max(cell[3] for cell in cells) + sites.height
        groups.append({"cells": cells, "centre": ((x0 + x1) / 2, (y0 + y1) / 2), "box": (x0, y0, x1, y1)})

    # a checkerboard lattice over the core, each point taking the nearest free window
    xs = [x for x, _, _, _, _ in layout["rows"]]
    ys = [y for _, y, _, _, _ in layout["rows"]]
    core = (min(xs), min(ys), max(x + count * step for x, _, _, count, step in layout["rows"]), max(ys) + sites.height)
    columns = math.ceil((core[2] - core[0]) / pitch)
    rows = math.ceil((core[3] - core[1]) / pitch)
    offset_x = core[0] + ((core[2] - core[0]) - (columns - 1) * pitch) / 2
    offset_y = core[1] + ((core[3] - core[1]) - (rows - 1) * pitch) / 2
    lattice = 0
    for row in range(rows):
        for column in range(columns):
            if (row + column) % 2:
                continue
            lattice += 1
            window = window_near(offset_x + column * pitch, offset_y + row * pitch)
            if window:
                add_group(window)
    from_lattice = len(groups)

    # groups added where a logic cell is still beyond the aim, farthest first
    def distances(leave_out=None):
        centres = numpy.array([group["centre"] for index, group in enumerate(groups) if index != leave_out])
        return numpy.abs(logic[:, None, :] - centres[None, :, :]).sum(axis=2).min(axis=1)

    added = 0
    while True:
        reach = distances()
        worst = int(numpy.argmax(reach))
        if reach[worst] <= reach_aim:
            break
        window = window_near(*logic[worst])
        if window is None or added > 40:
            print("SPARE PLAN FAIL no free window within %.1f um of the cell at %.1f %.1f (%.1f um from a group)"
                  % (search / scale, logic[worst][0] / scale, logic[worst][1] / scale, reach[worst] / scale))
            return 1
        add_group(window)
        added += 1

    # groups that the others make redundant are taken out again, the least needed first
    removed = 0
    while True:
        spare = [(distances(index).max(), index) for index in range(len(groups))]
        reach, index = min(spare)
        if reach > reach_aim:
            break
        for cell in groups[index]["cells"]:
            sites.take(*cell[6:], free=True)
        del groups[index]
        removed += 1

    # threshold voltage by the nearest swapped cell
    lines = []
    log = []
    counts = {}
    for index, group in enumerate(sorted(groups, key=lambda group: (group["centre"][1], group["centre"][0]))):
        centre = numpy.array(group["centre"])
        near = numpy.abs(swapped - centre).sum(axis=1).min() if len(swapped) else math.inf
        vt = "SL" if near <= slvt_reach else "L"
        name = "spare_g%02d" % index
        for kind, cell, x, y, orient, *_ in group["cells"]:
            master = "%s_ASAP7_75t_%s" % (cell, settings["fixed_vt"].get(kind, vt))
            counts[master] = counts.get(master, 0) + 1
            lines.append("%s\t%s\t%s_%s\t%s\t%.3f\t%.3f\t%s" % (name, kind, name, kind, master, x / scale, y / scale,
                                                              orient))
        x0, y0, x1, y1 = group["box"]
        log.append("%s %-2s centre %7.2f %7.2f  %5.2f x %4.2f um  nearest swapped cell %s" % (
            name, vt, centre[0] / scale, centre[1] / scale, (x1 - x0) / scale, (y1 - y0) / scale,
            "%.1f um" % (near / scale) if near < math.inf else "none"))

    reach = distances()
    with open(args.output, "w") as handle:
        handle.write("group\tkind\tinstance\tmaster\tx_um\ty_um\torient\n")
        handle.write("\n".join(lines) + "\n")
    with open(args.log, "w") as handle:
        handle.write("groups %d (%d of %d lattice points at a pitch of %.1f um, %d added for the aim of %.1f um, "
                     "%d taken out again)\n" % (len(groups), from_lattice, lattice, pitch / scale, added,
                                                reach_aim / scale, removed))
        handle.write("spare cells %d, logic cells %d, cells swapped to SLVT in the start %d\n" % (
            len(lines), len(logic), len(swapped)))
        handle.write("farthest logic cell from a group centre %.2f um, mean %.2f um\n" % (
            reach.max() / scale, reach.mean() / scale))
        handle.write("".join("%-24s %4d\n" % item for item in sorted(counts.items())))
        handle.write("\n".join(log) + "\n")
    print("spare plan: %d groups, %d cells, farthest logic cell %.2f um from a group" % (
        len(groups), len(lines), reach.max() / scale))
    return 0


if __name__ == "__main__":
    sys.exit(main())
