#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_cone import OUTPUT_PINS, is_register, plain, read_netlist

CORE_CLOCK = "clk_core"
SETUP_CHECKS = ("setup", "output setup")
THRESHOLDS = (("rvt", "R"), ("lvt", "L"), ("slvt", "SL"))
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")


def fail(message):
    sys.exit(f"FAIL {message}")


def read_timing(path):
    core_period = None
    worst = {}
    with open(path) as timing:
        for number, line in enumerate(timing, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) > 2 and fields[1] == CORE_CLOCK:
                core_period = round(float(fields[2]) * 1000)
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5]:
                fail(f"{path}:{number}: cannot read the slack line {line[:120].rstrip()!r}")
            try:
                slack = round(float(fields[4]) * 1e6)
            except ValueError:
                fail(f"{path}:{number}: cannot read the slack {fields[4][:40]!r}")
            if fields[1] != "max" or fields[2] not in SETUP_CHECKS:
                continue
            key = (fields[5], fields[2] == "output setup")
            worst[key] = min(slack, worst.get(key, slack))
    if core_period is None:
        fail(f"{path}: no period of {CORE_CLOCK}")
    if not worst:
        fail(f"{path}: no setup endpoint")
    return core_period, worst


def read_ports(path):
    ports = {"input": set(), "output": set()}
    with open(path) as netlist:
        for line in netlist:
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                ports[direction].add(name)
            else:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[direction].add(f"{name}[{bit}]")
    return ports


def split_buses(cells, drivers, readers):
    # macro buses are connected as concatenations, which read_netlist keeps as one net, so they are split
    # into bits here, most significant first and numbered down to 0
    for name, (cell, pins) in cells.items():
        for pin, net in list(pins.items()):
            if not net.startswith("{"):
                continue
            del pins[pin]
            drivers.pop(net, None)
            readers.pop(net, None)
            bits = [plain(bit) for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                bit_pin = f"{pin}[{len(bits) - 1 - index}]"
                pins[bit_pin] = bit
                if pin in OUTPUT_PINS:
                    drivers[bit] = (name, bit_pin)
                else:
                    readers[bit].append((name, bit_pin))


def endpoint_net(endpoint, is_port, cells, ports, netlist_path):
    if is_port:
        if endpoint not in ports["output"]:
            fail(f"endpoint {endpoint} is no output port of {netlist_path}")
        return endpoint
    instance, _, pin = endpoint.rpartition("/")
    if instance not in cells:
        fail(f"endpoint {endpoint}: no instance {instance} in {netlist_path}")
    pins = cells[instance][1]
    if pin not in pins:
        fail(f"endpoint {endpoint}: {instance} has no connected pin {pin} in {netlist_path}")
    return pins[pin]


def unit_of(endpoint, is_port):
    if is_port:
        return "ports"
    return re.sub(r"\[\d+\]$", "", endpoint.rpartition("/")[0].split(".")[0])


def fan_in(nets, cells, drivers, ports, origin):
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if net not in ports["input"]:
                fail(f"net {net} in the cone of {origin} has no driver and is no input port")
            continue
        name = drivers[net][0]
        cell, pins = cells[name]
        inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
        # tie cells have no input and count as constants, not as logic
        if is_register(cell) or not inputs:
            continue
        found.add(name)
        stack.extend(inputs)
    return found


def threshold_counts(names, cells):
    counts = {label: sum(1 for name in names if cells[name][0].endswith("_" + suffix)) for label, suffix in THRESHOLDS}
    if sum(counts.values()) != len(names):
        odd = {cells[name][0] for name in names if not re.search(r"_(R|L|SL)$", cells[name][0])}
        fail(f"cells of no known threshold in the cones: {', '.join(sorted(odd)[:5])}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sta.tsv of sign-off at SS in functional mode")
    parser.add_argument("netlist")
    parser.add_argument("--margin", type=float, default=108, help="ps")
    parser.add_argument("--period", type=float, default=833, help="core period of the faster part, ps")
    parser.add_argument("-o", "--output", help="TSV of the table")
    parser.add_argument("--fault", choices=["unknown_endpoint"])
    arguments = parser.parse_args()

    for path in (arguments.timing, arguments.netlist):
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    core_period, worst = read_timing(arguments.timing)
    shift = (core_period - arguments.period) * 1000
    margin = round(arguments.margin * 1000)

    try:
        cells, drivers, readers = read_netlist(arguments.netlist)
    except SystemExit as error:
        fail(str(error))
    split_buses(cells, drivers, readers)
    ports = read_ports(arguments.netlist)

    if arguments.fault == "unknown_endpoint":
        endpoint, is_port = min(worst, key=worst.get)
        instance, _, pin = endpoint.rpartition("/")
        renamed = (endpoint + "_renamed", True) if is_port else (f"{instance}_renamed/{pin}", False)
        worst[renamed] = worst.pop((endpoint, is_port))

    late = defaultdict(dict)
    for (endpoint, is_port), slack in worst.items():
        net = endpoint_net(endpoint, is_port, cells, ports, arguments.netlist)
        if slack < margin:
            late[unit_of(endpoint, is_port)][endpoint] = (slack, net)

    rows = []
    everything = set()
    for unit, endpoints in late.items():
        names = fan_in([net for _, net in endpoints.values()], cells, drivers, ports, unit)
        everything |= names
        rows.append((unit, len(endpoints), min(slack for slack, _ in endpoints.values()), names))
    rows.sort(key=lambda row: (row[2], row[0]))
    if rows:
        rows.append(("total", sum(row[1] for row in rows), min(row[2] for row in rows), everything))

    header = ["unit", "endpoints", "worst_ps", f"at_{arguments.period:g}_ps", "cells", "rvt", "lvt", "slvt"]
    table = []
    for unit, count, slack, names in rows:
        counts = threshold_counts(names, cells)
        table.append([unit, str(count), f"{slack / 1000:.1f}", f"{(slack - shift) / 1000:.1f}", str(len(names))]
                     + [str(counts[label]) for label, _ in THRESHOLDS])

    print(f"setup endpoints at SS under +{arguments.margin:g} ps, core period {core_period} ps "
          f"(slack at {arguments.period:g} ps is {shift / 1000:g} ps less)")
    widths = [max(len(line[column]) for line in [header] + table) for column in range(len(header))]
    for line in [header] + table:
        print("  ".join(line[0].ljust(widths[0]) if column == 0 else line[column].rjust(widths[column])
                        for column in range(len(line))))
    if not table:
        print("no endpoint under the margin")

    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write(f"# generated by scripts/late_cones.py from {arguments.timing} and {arguments.netlist}, "
                         f"margin {arguments.margin:g} ps\n")
            for line in [header] + table:
                output.write("\t".join(line) + "\n")


if __name__ == "__main__":
    main()
