#!/usr/bin/env python3
"""Prints the fan-in cone of a net of a flat pucch_rx netlist, gate by gate back to registers, ports and ties, or
the gates that read a net. Used to read a changed register's cone for a metal-only patch."""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s+\((?=\s*(\.|$))")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    drivers = {}
    readers = defaultdict(list)
    with open(path) as netlist:
        current = None
        text = ""
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(1), plain(match.group(2)))
                    text = line[match.end():]
                    if ");" not in line:
                        continue
                else:
                    continue
            else:
                text += line
            if ");" in text:
                cell, name = current
                pins = {pin: plain(net) for pin, net in CONNECTION.findall(text) if net.strip()}
                cells[name] = (cell, pins)
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        drivers[net] = (name, pin)
                    else:
                        readers[net].append((name, pin))
                current = None
    if not cells:
        sys.exit(f"{path}: no cell read")
    return cells, drivers, readers


def is_register(cell):
    return bool(re.match(r"(S?DFF|SDF|DFF|ICG|DHL|DLL|fakeram)", cell))


def cone(cells, drivers, net, depth, seen, lines, level=0):
    if net in seen:
        lines.append("  " * level + f"{net} (above)")
        return
    seen.add(net)
    if net not in drivers:
        lines.append("  " * level + f"{net} <- port or constant")
        return
    name, pin = drivers[net]
    cell, pins = cells[name]
    inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
    lines.append("  " * level + f"{net} <- {name} {cell}.{pin} " + " ".join(f"{p}={n}" for p, n in sorted(inputs.items())))
    if is_register(cell) or level >= depth:
        return
    for p, n in sorted(inputs.items()):
        cone(cells, drivers, n, depth, seen, lines, level + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--instance", help="start at this instance's input pin (with --pin)")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--net", help="start at this net")
    parser.add_argument("--readers", help="list the gates that read this net")
    parser.add_argument("--depth", type=int, default=12)
    arguments = parser.parse_args()

    cells, drivers, readers = read_netlist(arguments.netlist)
    if arguments.readers:
        if arguments.readers not in readers and arguments.readers not in drivers:
            sys.exit(f"no net {arguments.readers}")
        for name, pin in readers[arguments.readers]:
            print(f"{name} {cells[name][0]}.{pin}")
        return
    if arguments.instance:
        if arguments.instance not in cells:
            sys.exit(f"no instance {arguments.instance}")
        pins = cells[arguments.instance][1]
        if arguments.pin not in pins:
            sys.exit(f"{arguments.instance} has no connected pin {arguments.pin}")
        start = pins[arguments.pin]
    elif arguments.net:
        start = arguments.net
    else:
        sys.exit("give --instance or --net")
    lines = []
    cone(cells, drivers, start, arguments.depth, set(), lines)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
