#!/usr/bin/env python3
"""Evaluates two flat pucch_rx netlists on the same random register values and compares every register input, or
finds the nets of one netlist that equal a net of the other. A metal-only patch of eco/patches can be applied to
the first netlist before the comparison."""

import argparse
import glob
import gzip
import hashlib
import os
import re
import sys
from collections import defaultdict

import numpy as np

from netlist_cone import OUTPUT_PINS, read_netlist

WORDS = 16
ALL_ONES = np.uint64(2**64 - 1)
STATE = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC|fakeram)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
# synthesis names a register after its RTL name and its kind, such as $_SDFF_PP0_ for one with a synchronous reset,
# so a register that loses its reset keeps its name without the kind
KIND = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def register_name(name):
    return KIND.sub("", name)


def cell_functions(lib_dir):
    """Output functions of the kit's cells, by cell name without its threshold voltage."""
    functions = {}
    paths = glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_SS_*.lib*"))
    if not paths:
        sys.exit(f"no Liberty file in {lib_dir}")
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = FLAVOUR.sub("", re.match(r'\s*"?(\w+)"?\s*\)', block).group(1))
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', block):
                if "IQ" in function:
                    continue
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(name, {})[pin] = compile(expression, name, "eval")
    return functions


class ZeroRule:
    def __init__(self, name, width, low, high):
        self.pattern = re.compile(re.escape(name) + r"\[(\d+)\]")
        self.width, self.low, self.high = int(width), int(low), int(high)

    def match(self, instance):
        found = self.pattern.match(instance)
        return bool(found) and self.low <= int(found.group(1)) % self.width <= self.high


def random_words(key, zero_high):
    digest = hashlib.sha256(key.encode()).digest()
    generator = np.random.default_rng(int.from_bytes(digest[:8], "little"))
    words = generator.integers(0, 2**63, size=WORDS, dtype=np.uint64)
    words ^= generator.integers(0, 2, size=WORDS, dtype=np.uint64) << np.uint64(63)
    if zero_high:
        # a register bit that is 0 in half the words: QN is 1 there
        words[:WORDS // 2] = ALL_ONES
    return words


class Netlist:
    def __init__(self, cells, functions, zero):
        self.cells = cells
        self.functions = functions
        self.drivers = {}
        self.readers = defaultdict(list)
        for name, (cell, pins) in cells.items():
            self.connect(name, cell, pins)
        self.zero = zero
        self.values = {}

    def connect(self, name, cell, pins):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)
            else:
                self.readers[net].append((name, pin))

    def is_source(self, name, cell, pin):
        base = FLAVOUR.sub("", cell)
        return STATE.match(cell) or pin not in self.functions.get(base, {})

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = random_words("port/" + current, False)
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.cells[name]
            if self.is_source(name, cell, pin):
                self.values[current] = random_words(register_name(name) + "/" + pin, any(z.match(name) for z in self.zero))
                stack.pop()
                continue
            code = self.functions[FLAVOUR.sub("", cell)][pin]
            missing = [pins[p] for p in code.co_names if pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            result = eval(code, {}, {p: self.values[pins[p]] for p in code.co_names})
            if isinstance(result, int):
                result = np.full(WORDS, ALL_ONES if result else np.uint64(0), dtype=np.uint64)
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def apply(self, patch):
        """The patch's changes, as eco/metal.tcl makes them, on gates named after their lines."""
        for number, line in enumerate(open(patch), 1):
            words = re.sub(r"#.*", "", line).split()
            if not words:
                continue
            if words[0] in ("disconnect", "open"):
                if words[1] not in self.cells:
                    sys.exit(f"{patch}:{number}: no instance {words[1]}")
                cell, pins = self.cells[words[1]]
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        del self.drivers[net]
                self.cells[words[1]] = (cell, {})
            elif words[0] == "gate":
                pins = dict(pair.split("=") for pair in words[2:])
                name = f"patch_line_{number}"
                self.cells[name] = (words[1], pins)
                self.connect(name, words[1], pins)
            else:
                sys.exit(f"{patch}:{number}: unknown change {words[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="the netlist that a patch changes, such as a final layout's")
    parser.add_argument("second", help="the reference, such as the changed RTL's synthesis")
    parser.add_argument("--patch", help="a patch of eco/patches, applied to the first netlist")
    parser.add_argument("--find", nargs="*", default=[], help="nets of the second netlist to find in the first")
    parser.add_argument("--zero", nargs="*", default=[], metavar="NAME:WIDTH:LOW-HIGH",
                        help="bits LOW to HIGH of each WIDTH-bit word of register NAME hold 0 in half the random "
                             "samples, so that wide compares are taken both ways")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()

    functions = cell_functions(arguments.lib_dir)
    zero = []
    for rule in arguments.zero:
        found = re.fullmatch(r"(.+):(\d+):(\d+)-(\d+)", rule)
        if not found:
            sys.exit(f"--zero {rule} is not NAME:WIDTH:LOW-HIGH")
        zero.append(ZeroRule(*found.groups()))
    first = Netlist(read_netlist(arguments.first)[0], functions, zero)
    second = Netlist(read_netlist(arguments.second)[0], functions, zero)
    if arguments.patch:
        first.apply(arguments.patch)

    if arguments.find:
        index = defaultdict(list)
        for net in list(first.drivers):
            index[first.value(net).tobytes()].append(net)
        for net in arguments.find:
            if net not in second.drivers:
                sys.exit(f"no driven net {net} in {arguments.second}")
            target = second.value(net)
            ones = sum(bin(int(word)).count("1") for word in target)
            print(f"{net}: 1 in {ones} of {64 * WORDS} samples")
            for match in index.get(target.tobytes(), []):
                print(f"  equal {match} (driven by {first.drivers[match][0]}, {len(first.readers[match])} readers)")
            for match in index.get((~target).tobytes(), []):
                print(f"  inverse {match} (driven by {first.drivers[match][0]}, {len(first.readers[match])} readers)")
        return 0

    compared = 0
    differing = []
    first_registers = {register_name(name): name for name, (cell, _) in first.cells.items() if STATE.match(cell)}
    for name, (cell, pins) in second.cells.items():
        if not STATE.match(cell) or cell.startswith("fakeram"):
            continue
        if register_name(name) not in first_registers:
            differing.append(f"{name} is not in {arguments.first}")
            continue
        first_name = first_registers[register_name(name)]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            other = first.cells[first_name][1].get(pin)
            if other is None:
                differing.append(f"{name}/{pin} is open in {arguments.first}")
                continue
            compared += 1
            if not np.array_equal(second.value(net), first.value(other)):
                differing.append(f"{name}/{pin} differs")
    for line in differing[:20]:
        print("FAIL " + line)
    verdict = "FAIL" if differing or not compared else "PASS"
    print(f"MATCH {verdict} {compared} register inputs compared on {64 * WORDS} random samples, {len(differing)} differ")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
