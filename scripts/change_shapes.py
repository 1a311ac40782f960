#!/usr/bin/env python3
"""Writes the metal shapes of a metal-only stage's changed nets, and the places of its used spares and tied gates,
as Tcl lists for flow/change_picture.tcl."""

import argparse
import re
import sys

from metal_def import CannotRun, Layout, element_shapes, read_tech, read_touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the stage's DEF")
    parser.add_argument("touched", help="the stage's touched.txt")
    parser.add_argument("report", help="the stage's eco.rpt, which names the spares used and the gates tied")
    parser.add_argument("--tech", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    tech = read_tech(args.tech)
    layout = Layout(args.def_file)
    names = read_touched(args.touched)
    with open(args.report) as handle:
        text = handle.read()
    cells = re.findall(r"^  (spare_g\d\d_\w+) \S+ at ", text, re.M)
    cells += re.findall(r"^line \d+: (?:disconnect|open) (\S+)", text, re.M)
    if not cells:
        raise CannotRun("%s names no spare used and no gate disconnected" % args.report)

    shapes = []
    for name in names:
        if name not in layout.nets():
            raise CannotRun("%s has no net %s" % (args.def_file, name))
        net = layout.net(name)
        for element in net.elements(tech, layout.vias):
            for layer, rect in element_shapes(element, tech, layout, net):
                if tech["kind"].get(layer) == "ROUTING":
                    shapes.append("{%s %d %d %d %d}" % (layer, *rect))
    if not shapes:
        raise CannotRun("the changed nets draw no shape in %s" % args.def_file)
    with open(args.output, "w") as handle:
        handle.write("set change_shapes {%s}\n" % " ".join(shapes))
        handle.write("set change_cells {%s}\n" % " ".join(cells))
    print("%d shapes of %d nets, %d cells" % (len(shapes), len(names), len(cells)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("FAIL cannot run: %s" % error)
        sys.exit(2)
