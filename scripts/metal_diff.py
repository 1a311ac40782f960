#!/usr/bin/env python3
"""Compares a metal-only change with its base, both as DEF: instances, supply nets and the wiring of every net."""

import argparse
import os
import sys
from collections import defaultdict

from metal_def import CannotRun, Layout, Net, element_shapes, read_tech, read_touched


def entry_texts(layout, section):
    """Each entry of a section by its name, as one line of words."""
    texts = {}
    for first, last in layout.entries(section):
        words = " ".join(layout.lines[first:last]).split()
        texts[words[1]] = " ".join(words)
    return texts


def shapes_by_layer(net, tech, layout):
    found = defaultdict(set)
    for element in net.elements(tech, layout.vias):
        for layer, rect in element_shapes(element, tech, layout, net):
            found[layer].add(rect)
    return found


def covered(rects, xs, ys):
    cells = set()
    for x1, y1, x2, y2 in rects:
        for i in range(xs.index(x1), xs.index(x2)):
            for j in range(ys.index(y1), ys.index(y2)):
                cells.add((i, j))
    return cells


def same_metal(first, second):
    """Whether two sets of rectangles cover the same area. Only the neighbourhood of the rectangles that are not
    in both sets is compared, since everything else is drawn alike."""
    differing = first ^ second
    if not differing:
        return True
    box = (min(rect[0] for rect in differing), min(rect[1] for rect in differing),
           max(rect[2] for rect in differing), max(rect[3] for rect in differing))

    def near(rects):
        return [(max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
                for rect in rects if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]]

    near_first, near_second = near(first), near(second)
    xs = sorted({value for rect in near_first + near_second for value in (rect[0], rect[2])})
    ys = sorted({value for rect in near_first + near_second for value in (rect[1], rect[3])})
    return covered(near_first, xs, ys) == covered(near_second, xs, ys)


def changed_layers(before, after, tech, base, final):
    """Layers on which two wirings of a net cover different metal, in the technology's order."""
    first = shapes_by_layer(before, tech, base) if before else {}
    second = shapes_by_layer(after, tech, final) if after else {}
    layers = {layer for layer in set(first) | set(second)
              if not same_metal(first.get(layer, set()), second.get(layer, set()))}
    return sorted(layers, key=tech["layers"].index)


def move_segment(layout, names, held):
    """The fault: one segment of a net that the patch did not touch, moved by 36 nm along x, on a held layer where
    one is found."""
    chosen = None
    for name, (first, last) in layout.nets().items():
        if name in names:
            continue
        for index in range(first, last):
            words = layout.lines[index].split()
            start = 2 if words[:1] == ["NEW"] else 3 if words[:2] == ["+", "ROUTED"] else None
            if start is None or words[start:start + 1] != ["("] or words[start + 4:start + 5] != ["("]:
                continue
            if chosen is None or (words[start - 1] in held and chosen[2] not in held):
                chosen = (name, index, words[start - 1], start)
            break
        if chosen and chosen[2] in held:
            break
    if chosen is None:
        raise CannotRun("no segment to move in %s" % layout.path)
    name, index, layer, start = chosen
    words = layout.lines[index].split()
    for at in (start + 1, start + 5):
        if words[at] != "*":
            words[at] = str(int(words[at]) + 36)
    layout.lines[index] = "      " + " ".join(words)
    return "moved a %s segment of %s by 36 nm" % (layer, name)


def compare(args, out):
    tech = read_tech(args.tech)
    held = set(args.hold.split())
    unknown = held - set(tech["layers"])
    if unknown:
        raise CannotRun("held layers not in %s: %s" % (args.tech, " ".join(sorted(unknown))))
    base, final = Layout(args.base), Layout(args.final)
    touched = set(read_touched(args.touched))
    if args.fault == "segment_moved":
        out.append("fault: " + move_segment(final, touched, held))
    failures = []

    # instances, fill included
    before, after = entry_texts(base, "COMPONENTS"), entry_texts(final, "COMPONENTS")
    moved = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    out.append("instances: %d in the base, %d after, %d differ" % (len(before), len(after), len(moved)))
    for name in moved[:20]:
        out.append("  %s: %s -> %s" % (name, before.get(name, "none"), after.get(name, "none")))
    if moved:
        failures.append("instances that differ from the base: %d, such as %s" % (len(moved), moved[0]))

    # supply nets, with their straps and fill
    before, after = entry_texts(base, "SPECIALNETS"), entry_texts(final, "SPECIALNETS")
    differing = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    out.append("special nets: %d in the base, %d after, %d differ %s"
               % (len(before), len(after), len(differing), " ".join(differing)))
    if differing:
        failures.append("special nets differ from the base: %s" % " ".join(differing))

    # every net the patch did not touch as it was; the layers on which the touched nets changed
    base_nets, final_nets = base.nets(), final.nets()
    stray = sorted((set(base_nets) ^ set(final_nets)) - touched)
    if stray:
        failures.append("nets added or removed outside the patch: %s" % " ".join(stray[:10]))
    held_differ, redrawn, mask_layers = [], 0, set()
    for name in sorted(set(base_nets) & set(final_nets) - touched):
        first, last = base_nets[name]
        final_first, final_last = final_nets[name]
        if base.lines[first:last] == final.lines[final_first:final_last]:
            continue
        old, new = Net(base.lines[first:last]), Net(final.lines[final_first:final_last])
        layers = changed_layers(old, new, tech, base, final)
        if old.connections != new.connections or layers:
            held_differ.append("%s (%s)" % (name, " ".join(layers) if layers else "pins"))
            mask_layers |= set(layers)
        else:
            redrawn += 1
    out.append("held nets: %d, %d with other wiring, %d drawn otherwise with the same metal"
               % (len(set(base_nets) & set(final_nets) - touched), len(held_differ), redrawn))
    for line in held_differ[:20]:
        out.append("  " + line)
    if held_differ:
        failures.append("held nets with other wiring: %d, such as %s" % (len(held_differ), held_differ[0]))

    out.append("changed nets: %d" % len(touched))
    for name in sorted(touched):
        old = base.net(name) if name in base_nets else None
        new = final.net(name) if name in final_nets else None
        layers = changed_layers(old, new, tech, base, final)
        mask_layers |= set(layers)
        state = "new" if old is None else "removed" if new is None else "%d pins" % len(new.connections)
        out.append("  %-28s %-8s %s" % (name, state, " ".join(layers) if layers else "no wiring changed"))
    masks = sorted(mask_layers, key=tech["layers"].index)
    out.append("masks changed: %s" % (" ".join(masks) if masks else "none"))
    on_held = [layer for layer in masks if layer in held]
    out.append("held layers %s: %s" % (" ".join(sorted(held, key=tech["layers"].index)),
                                      "changed on " + " ".join(on_held) if on_held else "unchanged"))
    if on_held:
        failures.append("held layers changed: %s" % " ".join(on_held))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("touched", help="the nets that the patch changed, one a line")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--hold", required=True, help="layers that must not change, as one list")
    parser.add_argument("--report", help="file that gets the report as well")
    parser.add_argument("--fault", choices=["segment_moved"],
                        help="moves one segment of a net that the patch did not touch before comparing")
    args = parser.parse_args()
    out = []
    try:
        failures = compare(args, out)
    except CannotRun as reason:
        failures = ["cannot compare: %s" % reason]
    out += ["FAIL %s" % failure for failure in failures] or ["PASS every net that the patch did not touch is as it "
                                                              "was, and no held layer changed"]
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
