#!/usr/bin/env python3
"""Endpoint slack of the ECO's own timing beside a sign-off run's, for one mode and corner."""

import argparse
import statistics
import sys


def own_slacks(path):
    slacks = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["check", "slack_ps", "endpoint"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("setup", "hold"):
                sys.exit(f"{path}:{number}: cannot read {line!r}")
            key = (fields[0], fields[2])
            slacks[key] = min(float(fields[1]), slacks.get(key, float("inf")))
    return slacks


# sign-off's timing facts: slack SIDE CHECK PORT SLACK_NS ENDPOINT STARTPOINT
def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: cannot read {line!r}")
            # outputs are checked as setup and hold, and the reset pins as recovery and removal, which the own
            # table counts with setup and hold
            check = {"recovery": "setup", "removal": "hold"}.get(fields[2], fields[2].removeprefix("output "))
            if check not in ("setup", "hold"):
                sys.exit(f"{path}:{number}: unknown check {fields[2]!r}")
            key = (check, fields[5])
            slacks[key] = min(float(fields[4]) * 1000.0, slacks.get(key, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("own", help="endpoint table of eco/timing.tcl")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--check", choices=("setup", "hold"), required=True)
    parser.add_argument("--below", type=float, required=True, help="endpoints under this slack in ps in either")
    parser.add_argument("--list", type=int, default=20, help="rows of the endpoint table")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    own = own_slacks(args.own)
    signoff = signoff_slacks(args.signoff)
    own_ends = {end for check, end in own if check == args.check}
    signoff_ends = {end for check, end in signoff if check == args.check}
    if not own_ends or not signoff_ends:
        sys.exit(f"no {args.check} endpoints in {'the own table' if not own_ends else 'sign-off'}")
    # an endpoint that one side lacks means that the tables are of different layouts or modes
    if own_ends != signoff_ends:
        sys.exit(f"the tables differ in their {args.check} endpoints: {len(own_ends - signoff_ends)} own only, "
                 f"{len(signoff_ends - own_ends)} sign-off only, e.g. {sorted(own_ends ^ signoff_ends)[0]}")
    both = sorted(own_ends & signoff_ends)
    differences = {end: own[(args.check, end)] - signoff[(args.check, end)] for end in both}
    near = [end for end in both if min(own[(args.check, end)], signoff[(args.check, end)]) < args.below]
    near_differences = [differences[end] for end in near]

    print(args.title or f"{args.check} slack, own timing beside sign-off's")
    print(f"endpoints: own {len(own_ends)}, sign-off {len(signoff_ends)}, both {len(both)}, "
          f"own only {len(own_ends - signoff_ends)}, sign-off only {len(signoff_ends - own_ends)}")
    print(f"worst: own {min(own[(args.check, e)] for e in own_ends):.2f} ps, "
          f"sign-off {min(signoff[(args.check, e)] for e in signoff_ends):.2f} ps")
    print(f"own minus sign-off, every endpoint: mean {statistics.mean(differences.values()):+.2f}, "
          f"least {min(differences.values()):+.2f}, most {max(differences.values()):+.2f} ps")
    if near:
        print(f"own minus sign-off, {len(near)} endpoints under {args.below:g} ps in either: "
              f"mean {statistics.mean(near_differences):+.2f}, least {min(near_differences):+.2f}, "
              f"most {max(near_differences):+.2f} ps")
        print(f"under {args.below:g} ps: own {sum(own[(args.check, e)] < args.below for e in own_ends)}, "
              f"sign-off {sum(signoff[(args.check, e)] < args.below for e in signoff_ends)}")
    print()
    print(f"{'own ps':>8} {'sign-off ps':>11} {'difference':>10}  endpoint")
    for end in sorted(near, key=lambda e: signoff[(args.check, e)])[:args.list]:
        print(f"{own[(args.check, end)]:8.2f} {signoff[(args.check, end)]:11.2f} {differences[end]:+10.2f}  {end}")


if __name__ == "__main__":
    main()
