#!/usr/bin/env python3
"""Compares the cases of the patched copy with the locked ones, run by run, for release 1.4's report bit."""
import argparse
import importlib.util
import sys
from pathlib import Path

FLOOR_BIT = 1 << 7
LAST_BIT = 1 << 64
WORD = (1 << 64) - 1
OP_END = 0
END_OF_REPORTS = "f" * 17
EDGES = [(lc, wide, edge) for lc in (2, 4) for wide in (True, False) for edge in ("equal", "below")]


class CannotCompare(Exception):
    pass


def noise_floor(m, lc):
    return 4 * lc * (11 if m == 0 else 10)


def edge_name(lc, wide, edge):
    return f"Lc {lc} {'wide' if wide else 'narrow'} {'at' if edge == 'equal' else 'one under'} the floor"


# case files

def read_hex(path, digits):
    if not path.is_file():
        raise CannotCompare(f"{path} is missing")
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != digits or line.strip("0123456789abcdefABCDEF"):
            raise CannotCompare(f"{path} line {number} is not {digits} hex digits: {line!r}")
        values.append(int(line, 16))
    return values


def read_stimulus(folder):
    path = folder / "stim.hex"
    commands = read_hex(path, 20)
    ends = [index for index, command in enumerate(commands) if command >> 76 == OP_END]
    if ends != [len(commands) - 1]:
        raise CannotCompare(f"{path} does not hold exactly one end command, on its last line")
    return commands


def read_reports(folder):
    path = folder / "expect.hex"
    words = read_hex(path, 17)
    if not words or words[-1] != int(END_OF_REPORTS, 16) or int(END_OF_REPORTS, 16) in words[:-1]:
        raise CannotCompare(f"{path} does not end at its only line of 17 F")
    words = words[:-1]
    if any(word >> 65 for word in words):
        raise CannotCompare(f"{path} sets a bit above rpt_last")
    lasts = [word >> 64 for word in words]
    if len(words) % 2 or lasts != [0, 1] * (len(words) // 2):
        raise CannotCompare(f"{path} does not hold two-word reports, rpt_last on the second")
    return [(first & WORD, second & WORD) for first, second in zip(words[0::2], words[1::2])]


def run_folders(root):
    if not root.is_dir():
        raise CannotCompare(f"{root} is missing")
    return {path.name: path for path in root.iterdir() if path.is_dir()}


# model replay

def load_model(path):
    if not path.is_file():
        raise CannotCompare(f"{path} is missing")
    spec = importlib.util.spec_from_file_location("copy_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def replay(model, commands):
    # Nocc, interlace and code length of each decision whose report the model keeps. a core reset drops the
    # reports still held, and their decisions go with them
    decisions = []
    decide = model.decide

    def traced(E, H, z, nocc, tocc, no_probe, m, lc, *thresholds):
        decisions.append((nocc, m, lc))
        return decide(E, H, z, nocc, tocc, no_probe, m, lc, *thresholds)

    class Traced(model.Model):
        def core_reset_command(self):
            super().core_reset_command()
            del decisions[len(self.reports) // 2:]

    model.decide = traced
    try:
        replayed = Traced(strict=False)
        for command in commands:
            replayed.execute(command >> 76, (command >> 64) & 0xFFF, command & WORD)
    finally:
        model.decide = decide
    words = [data for _, data in replayed.reports]
    return list(zip(words[0::2], words[1::2])), decisions


# comparison

def compare_run(name, locked, copy, model, fault):
    problems = []
    locked_stimulus = read_stimulus(locked)
    copy_stimulus = read_stimulus(copy)
    locked_reports = read_reports(locked)
    copy_reports = read_reports(copy)
    if fault == "other_bit" and name == "decisions" and copy_reports:
        first, second = copy_reports[0]
        copy_reports[0] = (first ^ 1 << 6, second)
    if fault == "no_floor" and name == "workload":
        copy_stimulus = locked_stimulus
        copy_reports = locked_reports

    body = locked_stimulus[:-1]
    added_commands = len(copy_stimulus) - len(locked_stimulus)
    if copy_stimulus[:len(body)] != body:
        line = next(index for index, (a, b) in enumerate(zip(body, copy_stimulus)) if a != b)
        problems.append(f"stimulus differs from the locked one at line {line + 1}")
    if len(copy_reports) < len(locked_reports):
        problems.append(f"{len(copy_reports)} reports, fewer than the locked {len(locked_reports)}")
    if len(copy_reports) > len(locked_reports) and added_commands <= 0:
        problems.append("reports added without added stimulus")

    for index, ((locked_first, locked_second), (first, second)) in enumerate(zip(locked_reports, copy_reports)):
        if locked_first & FLOOR_BIT:
            problems.append(f"locked report {index} sets bit 7 of word 0")
        other = (locked_first ^ first) & ~FLOOR_BIT
        if other:
            bits = ", ".join(str(bit) for bit in range(64) if other >> bit & 1)
            problems.append(f"report {index} word 0 differs in bit {bits} as well")
        if locked_second != second:
            bits = ", ".join(str(bit) for bit in range(64) if (locked_second ^ second) >> bit & 1)
            problems.append(f"report {index} word 1 differs in bit {bits}")

    replayed, decisions = replay(model, copy_stimulus)
    if replayed != copy_reports:
        line = next((index for index, (a, b) in enumerate(zip(replayed, copy_reports)) if a != b),
                    min(len(replayed), len(copy_reports)))
        problems.append(f"the copy's model gives other reports from report {line} on")
    edges = set()
    for index, ((first, _), (nocc, m, lc)) in enumerate(zip(copy_reports, decisions)):
        floor = noise_floor(m, lc)
        if bool(first & FLOOR_BIT) != (nocc < floor):
            problems.append(f"report {index} has bit 7 at {first >> 7 & 1} with Nocc {nocc} and floor {floor}")
        if nocc in (floor, floor - 1):
            edges.add((lc, m == 0, "equal" if nocc == floor else "below"))

    compared = [first >> 7 & 1 for first, _ in copy_reports[:len(locked_reports)]]
    added = [first >> 7 & 1 for first, _ in copy_reports[len(locked_reports):]]
    counts = (len(compared), sum(compared), len(compared) - sum(compared),
              len(added), sum(added), len(added) - sum(added), max(added_commands, 0))
    return counts, edges, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--locked", type=Path, default=Path("tests/cases"))
    parser.add_argument("--copy", type=Path, default=Path("build/pucch_rx/eco_copy/tests/cases"))
    parser.add_argument("--model", type=Path, help="the copy's model, by default model/pucch_model.py beside its cases")
    parser.add_argument("--fault", choices=["other_bit", "no_floor"],
                        help="other_bit: flip bit 6 of word 0 of the decisions run's first copied report; "
                             "no_floor: take the workload run's locked cases as its copy")
    arguments = parser.parse_args()

    problems = []
    rows = []
    edges = {}
    locked = {}
    try:
        locked = run_folders(arguments.locked)
        copy = run_folders(arguments.copy)
        if not locked:
            raise CannotCompare(f"{arguments.locked} holds no run")
        model = load_model(arguments.model or arguments.copy.parent.parent / "model" / "pucch_model.py")
        for name in sorted(set(locked) ^ set(copy)):
            problems.append((name, "missing from the copy" if name in locked else "not among the locked runs"))
        for name in sorted(set(locked) & set(copy)):
            try:
                counts, edges[name], found = compare_run(name, locked[name], copy[name], model, arguments.fault)
            except CannotCompare as error:
                problems.append((name, str(error)))
                continue
            rows.append((name, counts))
            problems.extend((name, problem) for problem in found)
    except CannotCompare as error:
        problems.append(("cases", str(error)))

    print(f"{'run':14s} {'compared':>8s} {'bit 1':>6s} {'bit 0':>6s} {'added':>6s} {'bit 1':>6s} {'bit 0':>6s} "
          f"{'commands added':>15s}  floor edges")
    for name, counts in rows:
        found = [edge for edge in EDGES if edge in edges[name]]
        print(f"{name:14s} {counts[0]:8d} {counts[1]:6d} {counts[2]:6d} {counts[3]:6d} {counts[4]:6d} {counts[5]:6d} "
              f"{counts[6]:15d}  {len(found)} of {len(EDGES)}")

    # both values of the bit in every run, and every floor edge in the decisions run
    for name, counts in rows:
        ones = counts[1] + counts[4]
        zeros = counts[2] + counts[5]
        if ones + zeros and not (ones and zeros):
            problems.append((name, f"bit 7 is {0 if zeros else 1} in all of its {ones + zeros} reports"))
    if "decisions" in edges:
        for edge in EDGES:
            if edge not in edges["decisions"]:
                problems.append(("decisions", f"no report with Nocc {edge_name(*edge)}"))
    elif rows:
        problems.append(("decisions", "no decisions run was compared"))

    for name, problem in problems:
        print(f"FAIL {name}: {problem}")
    if problems:
        count = f"{len(problems)} problems" if len(problems) > 1 else "1 problem"
        print(f"CASES FAIL: {count}, the first in {problems[0][0]}: {problems[0][1]}")
        return 1
    compared = sum(counts[0] for _, counts in rows)
    added = sum(counts[3] for _, counts in rows)
    print(f"CASES PASS: {len(rows)} runs, the locked stimulus a prefix of the copy's, {compared} reports equal but "
          f"for bit 7 of word 0, {added} reports added, bit 7 both 1 and 0 in every run with a report, all "
          f"{len(EDGES)} floor edges in the decisions run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
