#!/usr/bin/env python3
"""Writes the pin table of the integration notes from the block's abstract."""

import argparse
import re
import sys
from collections import OrderedDict


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit("FAIL %s has no SIZE" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        layer = re.search(r"LAYER (\w+)", body).group(1)
        x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body).groups())
        if x0 <= 1e-3:
            edge, position = "west", (y0 + y1) / 2
        elif x1 >= width - 1e-3:
            edge, position = "east", (y0 + y1) / 2
        elif y0 <= 1e-3:
            edge, position = "south", (x0 + x1) / 2
        elif y1 >= height - 1e-3:
            edge, position = "north", (x0 + x1) / 2
        else:
            raise SystemExit("FAIL pin %s touches no edge" % name)
        along, depth = (y1 - y0, x1 - x0) if edge in ("west", "east") else (x1 - x0, y1 - y0)
        pins.append((name, direction, layer, edge, position, round(along, 3), round(depth, 3)))
    if not pins:
        raise SystemExit("FAIL %s has no signal pins" % path)
    return width, height, pins


def table(headers, rows):
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


# pins of one port more than this far apart along the edge are listed as separate groups
CLUSTER_GAP_UM = 10.0


def split_clusters(members):
    clusters = [[members[0]]]
    for member in members[1:]:
        if member[1] - clusters[-1][-1][1] > CLUSTER_GAP_UM:
            clusters.append([])
        clusters[-1].append(member)
    return clusters


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(str(start) if start == previous else "%d to %d" % (start, previous))
        if bit is not None:
            start = previous = bit
    return ", ".join(ranges)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--run", required=True, help="the run that made the abstract")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--title", default="Pin positions")
    args = parser.parse_args()

    width, height, pins = read_pins(args.lef)
    groups = OrderedDict()
    for name, direction, layer, edge, position, _, _ in sorted(pins, key=lambda pin: (pin[3], pin[4])):
        base = name.split("[")[0]
        bit = re.search(r"\[(\d+)\]$", name)
        key = (base, direction, layer, edge)
        groups.setdefault(key, []).append((int(bit.group(1)) if bit else None, position))

    rows = []
    for (base, direction, layer, edge), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        label = base if not bits else "%s[%d:%d]" % (base, max(bits), min(bits))
        if len(bits) != len(members):
            label = base
        positions = [position for _, position in members]
        axis = "y" if edge in ("west", "east") else "x"
        clusters = split_clusters(sorted(members, key=lambda member: member[1]))
        if len(positions) == 1:
            place = "%s = %.3f" % (axis, positions[0])
        elif len(clusters) > 1 and bits:
            place = "%s = %s" % (axis, "; ".join("%.3f to %.3f (bits %s)" % (
                cluster[0][1], cluster[-1][1], bit_ranges([bit for bit, _ in cluster])) for cluster in clusters))
        else:
            place = "%s = %.3f to %.3f" % (axis, min(positions), max(positions))
        if bits and len(bits) > 1 and len(clusters) == 1:
            first = min(members)[1]
            place += ", bit %d at %.3f" % (min(bits), first)
        rows.append((label, direction, edge, layer, str(len(members)), place))

    every = [(name, direction, edge, layer, "%s = %.3f" % ("y" if edge in ("west", "east") else "x", position))
             for name, direction, layer, edge, position, _, _ in sorted(pins, key=lambda pin: (pin[3], pin[4]))]
    shapes = sorted({(along, depth) for *_, along, depth in pins})
    shape_text = " or ".join("%.3f um along the edge and %.3f um deep" % shape for shape in shapes)
    lines = [".. generated by scripts/pin_table.py from the abstract of run %s" % args.run, "",
             "=" * len(args.title), args.title, "=" * len(args.title), "",
             "Positions are pin centres in um from the die's lower left corner, along the edge that the pin lies on.",
             "Each pin is a rectangle %s, at the die's edge." % shape_text, "",
             "By port", "=======", ""]
    lines += table(("port", "direction", "edge", "layer", "pins", "position"), rows)
    lines += ["Every pin", "=========", ""]
    lines += table(("pin", "direction", "edge", "layer", "position"), every)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("%d pins in %d groups on a %.3f x %.3f um abstract" % (len(pins), len(rows), width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
