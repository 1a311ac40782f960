"""Stage by stage comparison of two builds' DEFs: placed instances moved, added or removed, and special nets."""
import argparse
import re

STAGES = ["floorplan", "scan_swap", "slice_place", "pdn", "global_place", "scan_stitch", "detail_place", "cts",
          "route", "eco_setup", "eco_hold", "eco_spare", "eco_spare_finish"]


def sections(path):
    places = {}
    special = []
    nets = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "SPECIALNETS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[match.group(1)] = match.group(2, 4, 5, 6)
            elif section == "SPECIALNETS":
                special.append(line)
            elif section == "NETS":
                nets.append(line)
    return places, special, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    print(f"{'stage':18} {'whole DEF':10} {'moved':>7} {'resized':>8} {'added':>6} {'removed':>8} {'supply':>8} {'nets':>6}")
    for stage in STAGES:
        paths = [f"{folder}/{stage}/pucch_rx.def" for folder in (arguments.before, arguments.after)]
        with open(paths[0], "rb") as one, open(paths[1], "rb") as two:
            equal = one.read() == two.read()
        if equal:
            print(f"{stage:18} {'equal':10}")
            continue
        (before, special_before, nets_before), (after, special_after, nets_after) = map(sections, paths)
        common = before.keys() & after.keys()
        moved = sum(1 for name in common if before[name][1:] != after[name][1:])
        resized = sum(1 for name in common if before[name][0] != after[name][0])
        print(f"{stage:18} {'differs':10} {moved:7} {resized:8} {len(after.keys() - before.keys()):6} "
              f"{len(before.keys() - after.keys()):8} {'differs' if special_before != special_after else 'equal':>8} "
              f"{'differs' if nets_before != nets_after else 'equal':>6}")


if __name__ == "__main__":
    main()
