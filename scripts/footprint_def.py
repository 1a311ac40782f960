#!/usr/bin/env python3
"""Write a layout without the instances of one macro: their components, and their pins in the nets.

The part with 128-word memories keeps the footprint of release 1.4's layout, whose fakeram_256x64 instances its own
macro views cannot read, so its frozen check starts from that layout without them. Die, rows, tracks, pins, cells
and wiring are copied as they stand."""
import argparse
import re
import sys


def strip_macro(lines, master):
    dropped = set()
    kept = []
    section = None
    component = []
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
            header = len(kept)
            kept.append(line)
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif words[:1] == ["NETS"]:
            section = "NETS"
        elif words[:2] == ["END", "NETS"]:
            section = None
        if section == "COMPONENTS" and words:
            component.append(line)
            if not line.rstrip().endswith(";"):
                continue
            first = component[0].split()
            if first[:1] == ["-"] and first[2] == master:
                dropped.add(first[1])
            else:
                kept.extend(component)
            component = []
            continue
        if section == "NETS" and dropped and "(" in line:
            line = re.sub(r"\( (\S+) \S+ \)", lambda match: "" if match.group(1) in dropped else match.group(0), line)
        kept.append(line)
    if not dropped:
        raise ValueError(f"no instance of {master}")
    count = int(kept[header].split()[1]) - len(dropped)
    kept[header] = f"COMPONENTS {count} ;\n"
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as source:
        lines = source.readlines()
    try:
        kept, dropped = strip_macro(lines, args.master)
    except (ValueError, IndexError, UnboundLocalError) as error:
        sys.exit(f"FAIL {args.def_file}: {error}")
    left = [line for line in kept if any(f"( {name} " in line for name in dropped)]
    if left:
        sys.exit(f"FAIL {args.def_file}: {len(left)} lines still name a removed instance")
    with open(args.output, "w") as out:
        out.writelines(kept)
    print(f"{args.def_file} without its {len(dropped)} instances of {args.master}")


if __name__ == "__main__":
    main()
