#!/usr/bin/env python3
"""Holds the share of SLVT cells of a pucch_rx layout to the specification's limit."""

import argparse
import os
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def masters(path):
    with open(path) as handle:
        text = handle.read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--fault", action="store_true", help="take every RVT cell as SLVT, to see the check fail")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print("FAIL cannot run: %s is missing" % args.def_file)
        return 2
    limit = read_settings(args.settings).get("slvt_share_max")
    found = masters(args.def_file)
    if limit is None or not found:
        print("FAIL cannot run: no limit in the settings or no components in %s" % args.def_file)
        return 2
    counts = Counter()
    for master in found:
        flavour = FLAVOUR.search(master)
        if flavour and not NOT_COUNTED.match(master):
            counts["SL" if args.fault and flavour.group(1) == "R" else flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL cannot run: no standard cells in %s" % args.def_file)
        return 2
    for flavour in ("L", "R", "SL"):
        print("%-3s %7d %5.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
    share = 100.0 * counts["SL"] / total
    passed = share <= float(limit)
    print("%s: SLVT %.1f%% of %d cells, the limit is %s%%" % ("PASS" if passed else "FAIL", share, total, limit))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
