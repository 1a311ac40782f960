#!/usr/bin/env python3
"""Measures the spare groups of a final pucch_rx layout against the stage's plan and the layout it started from."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_g(\d\d)_(\w+)$")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
VT_NAME = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
DEF_ORIENT = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
ROTATED = {"W", "E", "FW", "FE"}
VIA_WORDS = {"RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}

HISTOGRAM = (5.0, 10.0, 15.0)


class CannotRun(Exception):
    pass


def read_spare_settings(path):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()

    def braced(name):
        match = re.search(r"^set %s \{([^}]*)\}" % name, text, re.M)
        if not match:
            raise CannotRun("no set %s { ... } in %s" % (name, path))
        words = match.group(1).split()
        if not words or any(not re.fullmatch(r"\w+", word) for word in words):
            raise CannotRun("%s in %s is not a plain list of words" % (name, path))
        return words

    words = braced("spare_mix")
    if len(words) % 2:
        raise CannotRun("spare_mix in %s does not pair each kind with a cell" % path)
    mix = list(zip(words[0::2], words[1::2]))
    kinds = [kind for kind, _ in mix]
    if len(set(kinds)) != len(kinds):
        raise CannotRun("spare_mix in %s names a kind twice" % path)
    fixed = braced("spare_fixed_vt")
    tie_of = braced("spare_tie_of")
    settings = {
        "mix": mix,
        "cell": dict(mix),
        "fixed_vt": dict(zip(fixed[0::2], fixed[1::2])),
        "tie_of": dict(zip(tie_of[0::2], tie_of[1::2])),
        "lo1_kinds": set(braced("spare_lo1_kinds")),
    }
    for kind in list(settings["fixed_vt"]) + list(settings["tie_of"]) + list(settings["lo1_kinds"]):
        if kind not in settings["cell"]:
            raise CannotRun("%s in %s is no kind of spare_mix" % (kind, path))
    if sorted(settings["tie_of"].values()) != ["lo0", "lo1"]:
        raise CannotRun("spare_tie_of in %s does not name the tie nets lo0 and lo1" % path)
    for name in ("spare_width", "spare_max_rows", "spare_reach"):
        match = re.search(r"^set %s (\d+(?:\.\d+)?)\s*$" % name, text, re.M)
        if not match:
            raise CannotRun("no number set for %s in %s" % (name, path))
        settings[name[6:]] = float(match.group(1))
    return settings


def lef_paths():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(platform, "%s.lef" % os.environ.get("SRAM_CELL", "fakeram_256x64")))
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun("%s is missing" % path)
    if len(paths) < 4:
        raise CannotRun("no cell LEFs under %s" % platform)
    return paths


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
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not sizes:
        raise CannotRun("no cell sizes in the LEFs")
    return sizes, blocks, directions


def section(text, name, path):
    start = text.find("\n%s " % name)
    end = text.find("\nEND %s" % name, start)
    if start < 0 or end < 0:
        raise CannotRun("%s has no %s section" % (path, name))
    return text[start:end]


def read_def(path, vias=False):
    """Components, rows and net connections of a DEF in database units, and the M1 via points of its routing."""
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CannotRun("%s has no units" % path)
    layout = {"path": path, "scale": int(units.group(1))}
    if layout["scale"] != 1000:
        raise CannotRun("%s is in %d units a micron, not 1000" % (path, layout["scale"]))
    layout["rows"] = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if not layout["rows"]:
        raise CannotRun("%s has no rows" % path)

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS", path), re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            components[name.replace("\\", "")] = (master, None, None, None)
    if not components:
        raise CannotRun("%s has no components" % path)
    layout["components"] = components

    nets = {}
    body = section(text, "NETS", path)
    for entry in body.split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        head = entry.split("+", 1)[0]
        nets[name.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[name.end():])]
    layout["nets"] = nets

    if vias:
        points = []
        for match in re.finditer(r"(?:ROUTED|NEW)\s+M1\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)*"
                                 r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+([A-Za-z]\w*)", body):
            if match.group(3) not in VIA_WORDS:
                points.append((int(match.group(1)), int(match.group(2))))
        layout["vias"] = points
    return layout


def read_plan(path):
    if not os.path.isfile(path):
        raise CannotRun("%s is missing" % path)
    columns = ["group", "kind", "instance", "master", "x_um", "y_um", "orient"]
    plan = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0].split("\t") != columns:
        raise CannotRun("%s does not begin with the columns %s" % (path, " ".join(columns)))
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CannotRun("unread line in %s: %s" % (path, line))
        row = dict(zip(columns, fields))
        try:
            row["x"], row["y"] = round(float(row["x_um"]) * 1000), round(float(row["y_um"]) * 1000)
        except ValueError:
            raise CannotRun("unread place in %s: %s" % (path, line))
        row["orient"] = DEF_ORIENT.get(row["orient"], row["orient"])
        if row["instance"] in plan:
            raise CannotRun("%s lists %s twice" % (path, row["instance"]))
        plan[row["instance"]] = row
    if not plan:
        raise CannotRun("%s lists no spare cell" % path)
    return plan


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def spare_groups(layout, settings):
    """Spare cells of each group by kind, and the spare-named cells that belong to no group."""
    groups, strays = defaultdict(dict), []
    for name in layout["components"]:
        if not name.startswith("spare"):
            continue
        match = SPARE.match(name)
        if match and match.group(2) in settings["cell"]:
            groups[int(match.group(1))][match.group(2)] = name
        else:
            strays.append(name)
    return groups, sorted(strays)


def remove_group(layout, index):
    prefix = "spare_g%02d_" % index
    cells = [name for name in layout["components"] if name.startswith(prefix)]
    for name in cells:
        del layout["components"][name]
    for net in [net for net in layout["nets"] if net.startswith(prefix)]:
        del layout["nets"][net]
    for net, pins in layout["nets"].items():
        if any(inst.startswith(prefix) for inst, _ in pins):
            layout["nets"][net] = [(inst, pin) for inst, pin in pins if not inst.startswith(prefix)]
    return cells


class Check:
    def __init__(self):
        self.failures = defaultdict(list)

    def expect(self, condition, topic, message):
        if not condition:
            self.failures[topic].append(message)
        return condition

    def count(self):
        return sum(len(messages) for messages in self.failures.values())

    def report(self, shown=8):
        for topic, messages in self.failures.items():
            for message in messages[:shown]:
                print("FAIL %s: %s" % (topic, message))
            if len(messages) > shown:
                print("FAIL %s: %d more" % (topic, len(messages) - shown))


def clock_source(net, layout, directions):
    """The port at the root of a clock net, through buffers, inverters and clock gates, or None."""
    components, nets = layout["components"], layout["nets"]
    for _ in range(64):
        pins = nets.get(net, [])
        source = next(((inst, pin) for inst, pin in pins if inst == "PIN"
                       or directions.get(components.get(inst, ("",))[0], {}).get(pin) == "OUTPUT"), None)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = components[inst][0]
        if master.startswith("ICG"):
            net = layout["pin_net"].get((inst, "CLK"))
        elif re.match(r"(BUF|INV|HB)", master):
            net = layout["pin_net"].get((inst, "A"))
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final_def")
    parser.add_argument("--start", required=True, help="DEF of the layout the spare stage started from")
    parser.add_argument("--plan", required=True, help="spares.tsv of the spare stage")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "eco", "spare_settings.tcl"))
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--allow-added", metavar="REGEX", help="cells of these names may be added to the start too")
    parser.add_argument("--fault", choices=["group_removed"], help="damage the final layout as read, to see the check fail")
    args = parser.parse_args()

    settings = read_spare_settings(args.settings)
    sizes, blocks, directions = read_lefs(lef_paths())
    for kind, cell in settings["mix"]:
        if "%s_ASAP7_75t_L" % cell not in sizes:
            raise CannotRun("no cell %s_ASAP7_75t_L for the kind %s" % (cell, kind))
    plan = read_plan(args.plan)
    final = read_def(args.final_def)
    start = read_def(args.start, vias=True)
    unknown = sorted({c[0] for c in list(final["components"].values()) + list(start["components"].values())} - set(sizes))
    if unknown:
        raise CannotRun("no LEF size for %s" % ", ".join(unknown[:5]))

    groups, strays = spare_groups(final, settings)
    if args.fault == "group_removed":
        if not groups:
            raise CannotRun("no spare group to remove")
        indices = sorted(groups)
        index = indices[len(indices) // 2]
        removed = remove_group(final, index)
        print("fault group_removed: spare_g%02d and its %d cells taken out of the layout" % (index, len(removed)))
        groups, strays = spare_groups(final, settings)

    components = final["components"]
    check = Check()
    kinds = [kind for kind, _ in settings["mix"]]
    rows = {y: position for position, y in enumerate(final["rows"])}
    check.expect(groups, "groups", "no spare group in %s" % args.final_def)
    for name in strays:
        check.expect(False, "groups", "%s is named as a spare but is no kind of a group" % name)

    # groups whole, masters by the group's threshold voltage
    whole, group_vt, spares = {}, {}, {}
    for index, cells in sorted(groups.items()):
        group = "spare_g%02d" % index
        missing = [kind for kind in kinds if kind not in cells]
        check.expect(not missing, "groups", "%s lacks %s" % (group, " ".join(missing)))
        logic = set()
        for kind, name in cells.items():
            spares[name] = (group, kind)
            flavour = FLAVOUR.match(components[name][0])
            if kind not in settings["fixed_vt"]:
                logic.add(flavour.group(2) if flavour else "?")
        vt = min(logic) if len(logic) == 1 and logic <= {"L", "SL"} else None
        check.expect(vt, "masters", "%s mixes or lacks a logic threshold voltage: %s" % (
            group, " ".join(sorted(logic)) or "none"))
        group_vt[group] = vt
        for kind, name in sorted(cells.items()):
            if kind not in settings["fixed_vt"] and not vt:
                continue
            expected = "%s_ASAP7_75t_%s" % (settings["cell"][kind], settings["fixed_vt"].get(kind, vt))
            check.expect(components[name][0] == expected, "masters", "%s is %s, not %s" % (
                name, components[name][0], expected))
        if not missing:
            whole[group] = cells
    by_vt = Counter(group_vt.values())
    print("groups %d, whole %d, LVT %d, SLVT %d, spare cells %d" % (
        len(groups), len(whole), by_vt["L"], by_vt["SL"], len(spares)))

    # counts by type and threshold voltage
    counts = Counter()
    for name in spares:
        flavour = FLAVOUR.match(components[name][0])
        counts[flavour.groups() if flavour else (components[name][0], "?")] += 1
    cells = sorted({cell for cell, _ in counts})
    print("%-10s %6s %6s %6s" % ("cell", "LVT", "RVT", "SLVT"))
    for cell in cells:
        print("%-10s %6d %6d %6d" % (cell, counts[(cell, "L")], counts[(cell, "R")], counts[(cell, "SL")]))
    check.expect(not any(vt == "R" for _, vt in counts), "masters", "%d spare cells are RVT" % sum(
        count for (_, vt), count in counts.items() if vt == "R"))

    # share of the placed cells
    placed = [name for name, c in components.items() if c[1] is not None and not FILL.match(c[0]) and not TAP.match(c[0])]
    share = 100.0 * len(spares) / len(placed) if placed else 0.0
    print("spare share %.2f%%: %d spare cells of %d placed cells less fill and taps" % (share, len(spares), len(placed)))
    unplaced = [name for name, c in components.items() if c[1] is None]
    check.expect(not unplaced, "placement", "%d cells are not placed, such as %s" % (len(unplaced), unplaced[:1]))

    # the stage's plan
    for name, row in sorted(plan.items()):
        check.expect(row["instance"] == "%s_%s" % (row["group"], row["kind"]), "plan",
                     "the plan's %s is not named by its group %s and kind %s" % (name, row["group"], row["kind"]))
    missing = defaultdict(list)
    for name, row in sorted(plan.items()):
        if name not in components:
            missing[row["group"]].append(name)
            continue
        master, x, y, orient = components[name]
        check.expect(master == row["master"], "plan", "%s is %s, the plan has %s" % (name, master, row["master"]))
        check.expect((x, y, orient) == (row["x"], row["y"], row["orient"]), "plan",
                     "%s is at %s, the plan has %.3f %.3f %s" % (
                         name, "%.3f %.3f %s" % (x / 1000, y / 1000, orient) if x is not None else "no place",
                         row["x"] / 1000, row["y"] / 1000, row["orient"]))
    for group, names in sorted(missing.items()):
        check.expect(False, "plan", "%s: %d planned spares are not in the layout, such as %s" % (group, len(names), names[0]))
    extra = sorted(name for name in components if name.startswith("spare") and name not in plan)
    for name in extra:
        check.expect(False, "plan", "%s is not in the plan" % name)
    print("plan %d spares in %d groups, missing %d, unplanned %d" % (
        len(plan), len({row["group"] for row in plan.values()}), sum(len(names) for names in missing.values()), len(extra)))

    # extent and centre of each group
    boxes = {name: box(components[name], sizes) for name in spares if components[name][1] is not None}
    centres, widest, spans = {}, (0.0, ""), Counter()
    for index, cells in sorted(groups.items()):
        group = "spare_g%02d" % index
        members = [boxes[name] for name in cells.values() if name in boxes]
        if not members:
            continue
        x0, y0 = min(b[0] for b in members), min(b[1] for b in members)
        x1, y1 = max(b[2] for b in members), max(b[3] for b in members)
        width = (x1 - x0) / 1000
        widest = max(widest, (width, group))
        levels = sorted({rows.get(b[1]) for b in members})
        spans[len(levels)] += 1
        check.expect(None not in levels, "extent", "%s has cells off the rows" % group)
        check.expect(width <= settings["width"] + 1e-6, "extent", "%s is %.3f um wide, more than %g um" % (
            group, width, settings["width"]))
        if None not in levels:
            check.expect(2 <= len(levels) <= settings["max_rows"] and levels[-1] - levels[0] == len(levels) - 1, "extent",
                         "%s lies on rows %s, not on 2 to %d adjacent rows" % (
                             group, " ".join(map(str, levels)), settings["max_rows"]))
        if group in whole:
            centres[group] = ((x0 + x1) / 2, (y0 + y1) / 2)
    print("widest group %s %.3f um, groups on two rows %d, on three %d, on others %d" % (
        widest[1] or "-", widest[0], spans[2], spans[3], sum(spans.values()) - spans[2] - spans[3]))

    # spread: every logic cell within reach of a whole group's centre
    # groups are taken in bands of rows around each cell, so that the search grows with the reach, not with the count
    band = 5000
    bands = defaultdict(list)
    for group, (x, y) in centres.items():
        bands[int(y // band)].append((x, y, group))
    reach, worst, logic = Counter(), (0.0, "", ""), 0
    bins = tuple(limit for limit in HISTOGRAM if limit < settings["reach"]) + (settings["reach"],)
    for name, component in components.items():
        master = component[0]
        if name.startswith("spare") or FILL.match(master) or TAP.match(master) or master in blocks or component[1] is None:
            continue
        logic += 1
        x0, y0, x1, y1 = box(component, sizes)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        level = int(y // band)
        nearest, group, ring = float("inf"), "", 0
        last = max((abs(key - level) for key in bands), default=-1)
        while (ring - 1) * band <= nearest and ring <= last:
            for key in {level - ring, level + ring}:
                for gx, gy, candidate in bands.get(key, ()):
                    distance = abs(gx - x) + abs(gy - y)
                    if distance < nearest:
                        nearest, group = distance, candidate
            ring += 1
        distance = nearest / 1000
        reach[next((limit for limit in bins if distance <= limit), None)] += 1
        if distance > worst[0] or not worst[1]:
            worst = (distance, name, group)
    far = reach[None]
    print("logic cells %d, farthest %s %.2f um from %s" % (logic, worst[1], worst[0], worst[2] or "no group"))
    low = 0.0
    for limit in bins + (None,):
        label = "%4.0f to %2.0f um" % (low, limit) if limit else "  over %2.0f um" % low
        count = reach[limit]
        print("  %s %6d %s" % (label, count, "#" * (0 if not logic else round(40.0 * count / logic))))
        low = limit or low
    check.expect(logic > 0, "spread", "no logic cell in %s" % args.final_def)
    check.expect(far == 0, "spread", "%d logic cells lie farther than %g um from a whole group, the worst %s at %.2f um" % (
        far, settings["reach"], worst[1], worst[0]))

    # the start kept
    start_fill = any(FILL.match(c[0]) for c in start["components"].values())
    moved, removed, changed = [], [], []
    for name, component in start["components"].items():
        now = components.get(name)
        if now is None:
            removed.append(name)
        elif now[0] != component[0]:
            changed.append(name)
        elif now[1:] != component[1:]:
            moved.append(name)
    added, others = Counter(), []
    allowed = re.compile(args.allow_added) if args.allow_added else None
    for name, component in sorted(components.items()):
        if name in start["components"]:
            continue
        if name.startswith("spare"):
            added["spare"] += 1
        elif FILL.match(component[0]):
            added["fill"] += 1
        elif allowed and allowed.search(name):
            added["allowed"] += 1
        else:
            others.append(name)
    print("start cells %d: removed %d, changed %d, moved %d; added spares %d, fill %d, %sother %d" % (
        len(start["components"]), len(removed), len(changed), len(moved), added["spare"], added["fill"],
        "allowed by name %d, " % added["allowed"] if allowed else "", len(others)))
    for label, names in (("removed", removed), ("changed in master", changed), ("moved", moved)):
        check.expect(not names, "start", "%d start cells %s, such as %s" % (len(names), label, ", ".join(names[:3])))
    check.expect(not others, "start", "%d cells added that are neither spare nor fill, such as %s" % (
        len(others), ", ".join(others[:3])))
    check.expect(not (start_fill and added["fill"]), "start", "%d fill cells added to a start with fill" % added["fill"])

    # start vias and other cells under the spares
    grid = 2000
    vias = defaultdict(list)
    for x, y in start["vias"]:
        vias[(x // grid, y // grid)].append((x, y))
    cover = []
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        for column in range(x0 // grid, x1 // grid + 1):
            for row in range(y0 // grid, y1 // grid + 1):
                for x, y in vias.get((column, row), ()):
                    if x0 < x < x1 and y0 < y < y1:
                        cover.append((name, x, y))
    check.expect(start["vias"], "cover", "the start %s has no M1 vias in its routing" % args.start)
    for name, x, y in cover:
        check.expect(False, "cover", "%s covers a start via at %.3f %.3f" % (name, x / 1000, y / 1000))
    cells_at = defaultdict(list)
    for name, component in components.items():
        if component[1] is None:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for column in range(x0 // grid, (x1 - 1) // grid + 1):
            for row in range(y0 // grid, (y1 - 1) // grid + 1):
                cells_at[(column, row)].append(name)
    overlaps = set()
    for name, (x0, y0, x1, y1) in boxes.items():
        for column in range(x0 // grid, (x1 - 1) // grid + 1):
            for row in range(y0 // grid, (y1 - 1) // grid + 1):
                for other in cells_at[(column, row)]:
                    if other == name:
                        continue
                    u0, v0, u1, v1 = boxes.get(other) or box(components[other], sizes)
                    if x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                        overlaps.add(tuple(sorted((name, other))))
    for pair in sorted(overlaps):
        check.expect(False, "overlap", "%s overlaps %s" % pair)
    print("start M1 vias %d, under spare cells %d; spare cells overlapping another cell %d" % (
        len(start["vias"]), len(cover), len(overlaps)))

    # ties, clocks and open outputs
    pin_net = {}
    for net, pins in final["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    final["pin_net"] = pin_net
    tie_kind = {net: kind for kind, net in settings["tie_of"].items()}
    faults, checked = Counter(), Counter()
    clock_nets = set()
    for name, (group, kind) in sorted(spares.items()):
        master = components[name][0]
        for pin, direction in sorted(directions.get(master, {}).items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT" and pin == "CLK":
                checked["clock"] += 1
                source = driver = None
                if net:
                    driver = next((inst for inst, other in final["nets"][net] if inst != "PIN"
                                   and directions.get(components.get(inst, ("",))[0], {}).get(other) == "OUTPUT"), None)
                    source = clock_source(net, final, directions)
                if not net:
                    reason = "no net"
                elif driver is None or not components[driver][0].startswith("BUF"):
                    reason = "%s, which no clock buffer drives" % net
                elif source != args.clock:
                    reason = "%s, which is not a net of %s" % (net, args.clock)
                elif net not in start["nets"]:
                    reason = "%s, which is not a net of the start" % net
                else:
                    reason = None
                if not check.expect(reason is None, "clock", "%s/CLK is on %s" % (name, reason)):
                    faults[kind] += 1
                else:
                    clock_nets.add(net)
            elif direction == "INPUT":
                checked["tie"] += 1
                expected = "%s_%s" % (group, "lo1" if kind in settings["lo1_kinds"] else "lo0")
                if not check.expect(net == expected, "tie", "%s/%s is on %s, not %s" % (name, pin, net or "no net", expected)):
                    faults[kind] += 1
            elif direction == "OUTPUT" and kind in settings["tie_of"]:
                checked["tie"] += 1
                expected = "%s_%s" % (group, settings["tie_of"][kind])
                if not check.expect(net == expected, "tie", "%s/%s drives %s, not %s" % (name, pin, net or "no net", expected)):
                    faults[kind] += 1
            elif direction == "OUTPUT":
                checked["open"] += 1
                if not check.expect(net is None, "open", "%s/%s is on %s, not open" % (name, pin, net)):
                    faults[kind] += 1
    for index in sorted(groups):
        for suffix, kind in sorted(tie_kind.items()):
            net = "spare_g%02d_%s" % (index, suffix)
            pins = final["nets"].get(net)
            if not check.expect(pins, "tie", "no tie net %s" % net):
                continue
            outside = [inst for inst, _ in pins if not inst.startswith("spare_g%02d_" % index)]
            if not check.expect(not outside, "tie", "%s reaches %d cells outside its group, such as %s" % (
                    net, len(outside), outside[:1])):
                faults["tie net"] += 1
    print("spare pins tied %d, clocked %d on %d leaf nets of %s, outputs open %d; failures %s" % (
        checked["tie"], checked["clock"], len(clock_nets), args.clock, checked["open"],
        ", ".join("%s %d" % item for item in sorted(faults.items())) or "none"))

    check.report()
    if check.count():
        print("SPARES FAIL %d failures (%s)" % (check.count(), ", ".join(
            "%s %d" % (topic, len(messages)) for topic, messages in check.failures.items())))
        return 1
    print("SPARES PASS %d whole groups (LVT %d, SLVT %d), %d cells, %.2f%% of the placed cells, widest %.2f um, "
          "farthest logic cell %.2f um, %d start cells kept" % (
              len(whole), by_vt["L"], by_vt["SL"], len(spares), share, widest[0], worst[0], len(start["components"])))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("SPARES FAIL cannot run: %s" % error)
        sys.exit(2)
