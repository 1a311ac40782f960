#!/usr/bin/env python3
"""Sets the BGNLIB and BGNSTR dates of a GDSII stream to zero in place, as KLayout writes them without timestamps."""

import argparse
import sys

from gds_compare import BGNSTR, DATE_BYTES, DATED, CannotRun, read_stream

ZERO_DATES = bytes(DATE_BYTES)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stream", help="GDSII stream, rewritten in place")
    args = parser.parse_args()

    try:
        stream = read_stream(args.stream)
    except CannotRun as error:
        print("FAIL cannot run: %s" % error)
        return 2

    # the walk above refuses a damaged file, so only date words are touched here
    offsets = [offset for offset, length, kind, data_type in stream.records()
               if kind in DATED and length == DATE_BYTES + 4]
    changed = 0
    with open(args.stream, "r+b") as output:
        for offset in offsets:
            if stream.data[offset + 4:offset + 4 + DATE_BYTES] == ZERO_DATES:
                continue
            output.seek(offset + 4)
            output.write(ZERO_DATES)
            changed += 1
    print("%s: dates cleared in %d of %d records (%d structures)"
          % (args.stream, changed, len(offsets), stream.counts[BGNSTR]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
