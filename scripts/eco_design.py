#!/usr/bin/env python3
"""Write the design file of the patched copy: the frozen design file with its RTL, bench, cases and model taken
from the copy's folder, and everything else as it stands. With --period-ns, the core clock of the design file runs at
that period, as the part at 1.2 GHz does: sign-off then adds +period_ns with it to every run of the bench."""
import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "tests/cases", "model/")


def moved(path, copy):
    if any(path == prefix.rstrip("/") or path.startswith(prefix) for prefix in COPIED):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("copy", help="the copy's folder, relative to the project's root")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, help="period and target of clk_core, in ns")
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="an RTL file of the design taken from another path of the copy")
    parser.add_argument("--macro", help="the SRAM macro that the design's files instantiate in place of the frozen one")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    copy = arguments.copy.rstrip("/")
    if Path(copy).is_absolute():
        sys.exit(f"{copy}: the copy's folder must be relative, so that a copy of the project reads its own")

    files = list(design["files"])
    for pair in arguments.replace:
        old, _, new = pair.partition("=")
        if old not in files or not new:
            sys.exit(f"--replace {pair}: {old} is not an RTL file of the design")
        files[files.index(old)] = new
    design["files"] = [moved(path, copy) for path in files]
    if arguments.macro:
        design["macros"] = [arguments.macro]
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["data"] = [moved(path, copy) for path in bench["data"]]
    design["model"] = moved(design["model"], copy)
    if arguments.period_ns is not None:
        cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
        if len(cores) != 1 or design["clocks"][0] is not cores[0]:
            sys.exit("the design file's first clock is not clk_core")
        if not 0.0 < arguments.period_ns <= cores[0]["period_ns"]:
            sys.exit(f"--period-ns {arguments.period_ns} is not a period within the design's {cores[0]['period_ns']} ns")
        cores[0]["period_ns"] = cores[0]["target_ns"] = arguments.period_ns

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not Path(path).exists()]
    if missing:
        sys.exit("missing in the copy: " + ", ".join(missing))
    if not any(path.startswith(copy) for path in design["files"]):
        sys.exit("no RTL file of the design lies in the copy")

    arguments.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
