#!/usr/bin/env python3
"""Traces the scan chains of a flat stitched netlist and writes their lengths and inversions for the scan check."""

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
SPARE = "spare"


class TraceError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)
        self.widths = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def net_of(tokens):
    """Key of a single net from the tokens of a connection, or None for a constant or concatenation."""
    if len(tokens) == 1 and not tokens[0][0].isdigit():
        return name_of(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return "%s[%s]" % (name_of(tokens[0]), tokens[2])
    return None


def statements(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    inside = False
    statement = []
    for token in tokens:
        if token == "module":
            statement = [token]
            continue
        if token == "endmodule":
            inside = False
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            inside = statement[1] == top
        elif inside:
            yield statement[:-1]
        statement = []


def read_netlist(path, top):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    found = False
    for statement in statements(text, top):
        found = True
        head = statement[0]
        if head in DECLARATIONS:
            if len(statement) >= 7 and statement[1] == "[" and statement[3] == ":":
                width = abs(int(statement[2]) - int(statement[4])) + 1
                for name in statement[6:]:
                    if name != ",":
                        netlist.widths[name_of(name)] = width
            continue
        if head == "assign":
            split = statement.index("=")
            target, source = net_of(statement[1:split]), net_of(statement[split + 1:])
            if target and source:
                netlist.aliases[source].append(target)
            continue
        cell, instance = head, name_of(statement[1])
        netlist.cells[instance] = cell
        connections = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth, end = 0, position + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                net = net_of(statement[position + 3:end])
                if net is not None:
                    connections[pin] = net
                    netlist.loads[net].append((instance, pin))
                position = end + 1
            else:
                position += 1
        netlist.pins[instance] = connections
    if not found:
        raise TraceError("no module %s in %s" % (top, path))
    return netlist


def reached(netlist, start):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, each with its inversions."""
    found = []
    todo = [(start, 0)]
    seen = {start}
    while todo:
        net, inversions = todo.pop()
        if re.match(r"^scan_out\[\d+\]$", net):
            found.append((net, None, inversions))
        following = [(target, inversions) for target in netlist.aliases.get(net, ())]
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance]
            output = netlist.pins[instance].get("Y")
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append((net, instance, inversions))
            elif pin == "A" and output and BUFFER.match(cell):
                following.append((output, inversions))
            elif pin == "A" and output and INVERTER.match(cell):
                following.append((output, inversions + 1))
        for target, count in following:
            if target not in seen:
                seen.add(target)
                todo.append((target, count))
    return found


def trace(netlist, chain):
    net = "scan_in[%d]" % chain
    end = "scan_out[%d]" % chain
    if net not in netlist.loads and net not in netlist.aliases:
        raise TraceError("%s drives nothing" % net)
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        found = reached(netlist, net)
        if not found:
            raise TraceError("trace breaks at net %s after %d flops" % (net, len(flops)))
        if len(found) > 1:
            targets = ", ".join(instance or port for port, instance, _ in found)
            raise TraceError("net %s after %d flops reaches %d scan pins: %s" % (net, len(flops), len(found), targets))
        port, instance, count = found[0]
        inversions += count
        if instance is None:
            if port != end:
                raise TraceError("ends on %s after %d flops" % (port, len(flops)))
            return flops, inversions
        if instance in on_chain:
            raise TraceError("loops back to %s after %d flops" % (instance, len(flops)))
        on_chain.add(instance)
        flops.append(instance)
        pins = netlist.pins[instance]
        if "QN" in pins:
            inversions += 1
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
        else:
            raise TraceError("scan flop %s has no output net" % instance)


def unlink(netlist, chain):
    """Bypasses the middle flop of a chain: the next flop takes its scan input net, and its own scan input is left open."""
    flops, _ = trace(netlist, chain)
    if len(flops) < 3:
        raise TraceError("chain %d is too short to unlink a flop" % chain)
    flop, following = flops[len(flops) // 2], flops[len(flops) // 2 + 1]
    net, old = netlist.pins[flop].pop("SI"), netlist.pins[following]["SI"]
    netlist.pins[following]["SI"] = net
    netlist.loads[net] = [(following, "SI") if load == (flop, "SI") else load for load in netlist.loads[net]]
    netlist.loads[old] = [load for load in netlist.loads[old] if load != (following, "SI")]
    print("fault unlink: %s bypassed on chain %d, %s takes its scan input net %s" % (flop, chain, following, net))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("description", help="chain file written for $readmemh")
    parser.add_argument("--top", default="pucch_rx")
    parser.add_argument("--fault", choices=["unlink"], help="damage the netlist as read, to see the check fail")
    args = parser.parse_args()

    # a stale description must never pass the check
    if os.path.exists(args.description):
        os.remove(args.description)

    if not os.path.isfile(args.netlist):
        print("SCAN FAIL netlist %s is missing" % args.netlist)
        return 1
    try:
        netlist = read_netlist(args.netlist, args.top)
    except TraceError as error:
        print("SCAN FAIL %s" % error)
        return 1
    chains = netlist.widths.get("scan_in")
    if not chains or netlist.widths.get("scan_out") != chains:
        print("SCAN FAIL %s has no scan_in and scan_out buses of equal width" % args.netlist)
        return 1
    if args.fault == "unlink":
        try:
            unlink(netlist, 0)
        except TraceError as error:
            print("SCAN FAIL cannot unlink: %s" % error)
            return 1

    rows = []
    failed = False
    for chain in range(chains):
        try:
            flops, inversions = trace(netlist, chain)
        except TraceError as error:
            print("SCAN FAIL chain %d %s" % (chain, error))
            failed = True
            continue
        rows.append((chain, flops, inversions))
        print("chain %2d %5d flops %5d inversions, last %s" % (chain, len(flops), inversions, flops[-1] if flops else "-"))

    scan_flops = sorted(instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    stitched = set(flop for _, flops, _ in rows for flop in flops)
    print("scan flops %d, on the traced chains %d" % (len(scan_flops), len(stitched)))
    # the specification's spare flops stay off the chains until a metal change stitches them in
    spares = [instance for instance in scan_flops if instance not in stitched and instance.startswith(SPARE)]
    print("spare scan flops on no chain, passed: %d" % len(spares))
    if failed:
        return 1
    loose = [instance for instance in scan_flops if instance not in stitched and not instance.startswith(SPARE)]
    if loose:
        print("SCAN FAIL %d scan flops are on no chain, among them %s" % (len(loose), loose[0]))
        return 1

    # one word a chain: parity of the inversions above bit 16, length below
    os.makedirs(os.path.dirname(os.path.abspath(args.description)), exist_ok=True)
    with open(args.description, "w") as handle:
        for chain, flops, inversions in rows:
            handle.write("%x_%04x  // chain %d\n" % (inversions % 2, len(flops), chain))
    return 0


if __name__ == "__main__":
    sys.exit(main())
