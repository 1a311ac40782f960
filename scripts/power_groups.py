#!/usr/bin/env python3
"""Power by group and SRAM access duty, from a finished sign-off run's power check."""

import argparse
import json
import re
import sys
from pathlib import Path

GROUPS = ("clock", "sequential", "combinational", "macro")
# the specification's IR condition: each grid bank's and each estimate bank's draw
BANK_SHARE_MW = {"grid": 1.2, "estimate": 0.5}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no report at {path}")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"the power check of {path} did not pass")
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    needed = ["power_mw", "leakage_power_mw", "workload_ns"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    return figures, totals[0] if totals else ""


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no instance table at {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} has a value that is not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(run, pins):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"no activity at {path}")
    found = {}
    with path.open() as script:
        for line in script:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name in pins:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(pins) - set(found))
    if missing:
        fail(f"{path} has no activity for {', '.join(missing)}")
    return found


def unit_of(instance):
    if re.match(r"clk(buf|load)_", instance) or re.search(r"_clk(tap|buf)$", instance):
        return "clock tree"
    if re.match(r"(rebuffer|hold|input|output|remap|split|load|wire|place|gain)\d", instance):
        return "repair and port buffers"
    if not re.match(r"(u|g)_", instance):
        return "unnamed"
    return re.sub(r"\[\d+\]$", "", instance.split(".")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run that included the power check")
    parser.add_argument("--name", default="", help="the run's name, printed in the title")
    parser.add_argument("--period-ns", type=float, default=0.941)
    parser.add_argument("--units", type=int, default=12, help="units listed by register and logic power")
    parser.add_argument("--cell", default="fakeram_256x64", help="the part's SRAM macro")
    parser.add_argument("--count", type=int, default=8, help="instances of the macro in the part")
    args = parser.parse_args()
    sram_cell = args.cell

    figures, total_line = read_figures(args.run)
    rows = read_instances(args.run)
    srams = [row for row in rows if row[1] == sram_cell]
    if len(srams) != args.count:
        fail(f"{len(srams)} instances of {sram_cell}, not {args.count}")
    pins = [f"{row[0]}.{pin}" for row in srams for pin in ("clk", "ce_in")]
    activity = read_activity(args.run, pins)
    frequency = 1e9 / args.period_ns

    listed = sum(row[5] for row in rows) * 1e3
    if abs(listed - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        fail(f"the instances add up to {listed:.3f} mW, against {figures['power_mw']:.3f} mW in the report")

    title = f"power by group{' (' + args.name + ')' if args.name else ''}"
    print(title)
    print("=" * len(title))
    print(total_line)
    print()
    print(f"{'group':<28} {'mW':>8}")
    for group in GROUPS:
        print(f"{group:<28} {figures[group + '_power_mw']:8.3f}")
    print(f"{'total':<28} {figures['power_mw']:8.3f}")
    print(f"{'of which leakage':<28} {figures['leakage_power_mw']:8.3f}")
    print()

    print(f"{'SRAM':<26} {'total mW':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'ce_in duty':>10} "
          f"{'clk edges':>10}")
    for instance, _, internal, switching, leakage, total in sorted(srams):
        edges = activity[f"{instance}.clk"][0] / 2 / frequency
        duty = activity[f"{instance}.ce_in"][1]
        print(f"{instance:<26} {total * 1e3:9.3f} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leakage * 1e3:9.3f} "
              f"{100 * duty:9.1f}% {100 * edges:9.1f}%")
    print()

    # a memory built from halves draws the sum of its halves, against its share of the IR condition
    banks = {}
    for instance, _, _, _, leakage, total in srams:
        bank = re.sub(r"\.u_ram\d*$", "", instance)
        entry = banks.setdefault(bank, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += total * 1e3
        entry[2] += leakage * 1e3
    if len(banks) != 8:
        fail(f"the macros make {len(banks)} memories, not 8")
    print(f"{'memory':<26} {'macros':>6} {'total mW':>9} {'leakage':>9} {'share mW':>9} {'over':>7}")
    for bank, (macros, total, leakage) in sorted(banks.items()):
        share = BANK_SHARE_MW["estimate" if re.match(r"u_(est|snd)_bank$", bank) else "grid"]
        over = f"{total - share:+7.3f}" if total > share else ""
        print(f"{bank:<26} {macros:6d} {total:9.3f} {leakage:9.3f} {share:9.1f} {over:>7}")
    print()

    # registers, clock gates and logic of each unit, as the instance names give them
    units = {}
    for instance, cell, _, _, _, total in rows:
        if cell == sram_cell or total == 0.0:
            continue
        if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
            kind = "registers"
        elif cell.startswith("ICG"):
            kind = "gates"
        else:
            kind = "logic"
        entry = units.setdefault(unit_of(instance), {"registers": 0.0, "gates": 0.0, "logic": 0.0, "count": 0})
        entry[kind] += total * 1e3
        if kind == "registers":
            entry["count"] += 1
    print(f"{'unit':<26} {'registers':>9} {'reg mW':>8} {'logic mW':>9} {'gates mW':>9}")
    ranked = sorted(units.items(), key=lambda item: -(item[1]["registers"] + item[1]["logic"]))
    for unit, entry in ranked[:args.units]:
        print(f"{unit:<26} {entry['count']:9d} {entry['registers']:8.3f} {entry['logic']:9.3f} {entry['gates']:9.3f}")
    rest = ranked[args.units:]
    print(f"{'the other ' + str(len(rest)):<26} {sum(e['count'] for _, e in rest):9d} "
          f"{sum(e['registers'] for _, e in rest):8.3f} {sum(e['logic'] for _, e in rest):9.3f} "
          f"{sum(e['gates'] for _, e in rest):9.3f}")


if __name__ == "__main__":
    main()
