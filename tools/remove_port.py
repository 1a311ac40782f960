#!/usr/bin/env python3
"""Copies a flat Verilog netlist with one port turned into a plain wire, for the equivalence check."""

import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header in %s" % source)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit("%s has no port %s" % (source, port))
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
    if count != 1:
        sys.exit("no single output declaration of %s" % port)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
