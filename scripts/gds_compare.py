#!/usr/bin/env python3
"""Compares two GDSII streams record by record and tells timestamp changes from content changes."""

import argparse
import struct
import sys
from collections import Counter

RECORD_NAMES = (
    "HEADER", "BGNLIB", "LIBNAME", "UNITS", "ENDLIB", "BGNSTR", "STRNAME", "ENDSTR",
    "BOUNDARY", "PATH", "SREF", "AREF", "TEXT", "LAYER", "DATATYPE", "WIDTH",
    "XY", "ENDEL", "SNAME", "COLROW", "TEXTNODE", "NODE", "TEXTTYPE", "PRESENTATION",
    "SPACING", "STRING", "STRANS", "MAG", "ANGLE", "UINTEGER", "USTRING", "REFLIBS",
    "FONTS", "PATHTYPE", "GENERATIONS", "ATTRTABLE", "STYPTABLE", "STRTYPE", "ELFLAGS", "ELKEY",
    "LINKTYPE", "LINKKEYS", "NODETYPE", "PROPATTR", "PROPVALUE", "BOX", "BOXTYPE", "PLEX",
    "BGNEXTN", "ENDEXTN", "TAPENUM", "TAPECODE", "STRCLASS", "RESERVED", "FORMAT", "MASK",
    "ENDMASKS", "LIBDIRSIZE", "SRFNAME", "LIBSECUR",
)
HEADER, BGNLIB, ENDLIB, BGNSTR, STRNAME, ENDSTR, XY = 0x00, 0x01, 0x04, 0x05, 0x06, 0x07, 0x10
DATED = (BGNLIB, BGNSTR)
DATE_BYTES = 24


class CannotRun(Exception):
    pass


def record_name(kind):
    return RECORD_NAMES[kind] if kind < len(RECORD_NAMES) else "TYPE_0x%02X" % kind


class Stream:
    def __init__(self, path, data):
        self.path = path
        self.data = data
        self.counts = Counter()
        self.end = self.check(data)

    def check(self, data):
        """Walks the whole stream once, so a damaged file is refused before anything is compared."""
        unpack = struct.Struct(">HB").unpack_from
        size = len(data)
        counts = self.counts
        offset = 0
        while offset + 4 <= size:
            length, kind = unpack(data, offset)
            if offset == 0 and (kind != HEADER or length != 6):
                raise CannotRun("%s does not start with a HEADER record" % self.path)
            if length < 4 or length % 2:
                raise CannotRun("%s: record at offset %d has length %d" % (self.path, offset, length))
            if offset + length > size:
                raise CannotRun("%s is truncated: %s at offset %d needs %d bytes, %d are left"
                                % (self.path, record_name(kind), offset, length, size - offset))
            counts[kind] += 1
            offset += length
            if kind == ENDLIB:
                break
        else:
            raise CannotRun("%s is truncated: no ENDLIB after %d bytes" % (self.path, offset))

        # tape padding after ENDLIB is allowed, other data is not
        if data[offset:].strip(b"\0"):
            raise CannotRun("%s has data after ENDLIB at offset %d" % (self.path, offset))
        return offset

    def records(self):
        unpack = struct.Struct(">HBB").unpack_from
        data = self.data
        offset = 0
        while offset < self.end:
            length, kind, data_type = unpack(data, offset)
            yield offset, length, kind, data_type
            offset += length

    def structure_after(self, offset):
        length, kind = struct.unpack_from(">HB", self.data, offset)
        if kind != BGNSTR or offset + length >= self.end:
            return None
        next_length, next_kind = struct.unpack_from(">HB", self.data, offset + length)
        if next_kind != STRNAME:
            return None
        return ascii_text(self.data[offset + length + 4:offset + length + next_length])


def read_stream(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise CannotRun("%s: %s" % (path, error.strerror))
    return Stream(path, data)


def ascii_text(payload):
    return bytes(payload).rstrip(b"\0").decode("ascii", "replace")


def dates(payload):
    words = struct.unpack(">12h", payload)
    return ["%04d-%02d-%02d %02d:%02d:%02d" % words[first:first + 6] for first in (0, 6)]


def real8(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def describe(kind, data_type, first, second):
    """One short line about how two payloads of the same record type differ."""
    if kind in DATED and len(first) == len(second) == DATE_BYTES:
        old, new = dates(first), dates(second)
        return "modified %s -> %s, accessed %s -> %s" % (old[0], new[0], old[1], new[1])
    if len(first) != len(second):
        return "payload %d -> %d bytes" % (len(first), len(second))
    if data_type == 6:
        return "%r -> %r" % (ascii_text(first), ascii_text(second))
    if data_type in (2, 3, 5):
        width, code = {2: (2, "h"), 3: (4, "i"), 5: (8, None)}[data_type]
        count = len(first) // width
        for index in range(count):
            old = first[index * width:(index + 1) * width]
            new = second[index * width:(index + 1) * width]
            if old == new:
                continue
            if code is None:
                return "value %d: %g -> %g" % (index, real8(old), real8(new))
            old_value = struct.unpack(">" + code, old)[0]
            new_value = struct.unpack(">" + code, new)[0]
            if kind == XY:
                axis = "xy"[index % 2]
                return "point %d %s: %d -> %d" % (index // 2, axis, old_value, new_value)
            return "value %d: %d -> %d" % (index, old_value, new_value)
    for index, (old, new) in enumerate(zip(first, second)):
        if old != new:
            return "byte %d: 0x%02x -> 0x%02x" % (index, old, new)
    return "differs"


def compare(first, second):
    """Walks both streams side by side. Returns the differing records and the structure failures."""
    differences = []
    failures = []
    structure = None
    number = 0
    for number, (left, right) in enumerate(zip(first.records(), second.records()), 1):
        left_offset, left_length, kind, left_type = left
        right_offset, right_length, right_kind, right_type = right
        if kind != right_kind or left_type != right_type:
            failures.append("record %d is %s (data type %d) at offset %d in the first stream, %s (data type %d) "
                            "at offset %d in the second" % (number, record_name(kind), left_type, left_offset,
                                                            record_name(right_kind), right_type, right_offset))
            break

        if kind == STRNAME:
            structure = ascii_text(first.data[left_offset + 4:left_offset + left_length])
        elif kind == ENDSTR:
            structure = None

        if left_length == right_length and first.data[left_offset:left_offset + left_length] == \
                second.data[right_offset:right_offset + right_length]:
            continue
        left_payload = first.data[left_offset + 4:left_offset + left_length]
        right_payload = second.data[right_offset + 4:right_offset + right_length]
        timestamp = kind in DATED and left_length == right_length == DATE_BYTES + 4
        where = structure
        if kind == BGNSTR:
            where = first.structure_after(left_offset)
        differences.append({
            "number": number,
            "offset": left_offset,
            "second_offset": right_offset,
            "record": record_name(kind),
            "structure": where or "-",
            "class": "timestamp" if timestamp else "content",
            "bytes": sum(a != b for a, b in zip(left_payload, right_payload)) + abs(left_length - right_length),
            "detail": describe(kind, left_type, left_payload, right_payload),
        })

    if first.counts != second.counts:
        for kind in sorted(set(first.counts) | set(second.counts)):
            if first.counts[kind] != second.counts[kind]:
                failures.append("%s records: %d in the first stream, %d in the second"
                                % (record_name(kind), first.counts[kind], second.counts[kind]))
    return differences, failures


def inject_coordinate(stream):
    """Moves the first x of the middle XY record by one database unit, in memory only."""
    offsets = [offset for offset, length, kind, data_type in stream.records() if kind == XY and length >= 12]
    if not offsets:
        raise CannotRun("%s has no XY record to alter" % stream.path)
    offset = offsets[len(offsets) // 2]
    data = bytearray(stream.data)
    x = struct.unpack_from(">i", data, offset + 4)[0]
    struct.pack_into(">i", data, offset + 4, x + 1)
    stream.data = bytes(data)
    return offset, x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDSII stream")
    parser.add_argument("second", help="GDSII stream compared with it")
    parser.add_argument("--fault", choices=["coordinate"],
                        help="alter the second stream in memory before comparing, to see the check fail")
    parser.add_argument("--limit", type=int, default=0, help="list at most this many differing records (0 for all)")
    args = parser.parse_args()

    try:
        first = read_stream(args.first)
        second = read_stream(args.second)
        if args.fault == "coordinate":
            offset, x = inject_coordinate(second)
            print("fault: XY at offset %d of the second stream, first x %d -> %d" % (offset, x, x + 1))
    except CannotRun as error:
        print("FAIL cannot run: %s" % error)
        return 2

    differences, failures = compare(first, second)

    for label, stream in (("first", first), ("second", second)):
        print("%-6s %s: %d bytes, %d records, %d structures"
              % (label, stream.path, len(stream.data), sum(stream.counts.values()), stream.counts[BGNSTR]))

    shown = differences if args.limit <= 0 else differences[:args.limit]
    if shown:
        print("%9s %10s %-8s %-9s %-36s %s" % ("record", "offset", "type", "class", "structure", "change"))
    for item in shown:
        offset = str(item["offset"])
        if item["second_offset"] != item["offset"]:
            offset += "/%d" % item["second_offset"]
        print("%9d %10s %-8s %-9s %-36s %s" % (item["number"], offset, item["record"], item["class"],
                                                item["structure"], item["detail"]))
    if len(shown) < len(differences):
        print("... %d more differing records" % (len(differences) - len(shown)))

    timestamps = [item for item in differences if item["class"] == "timestamp"]
    content = [item for item in differences if item["class"] == "content"]
    summary = Counter((item["record"], item["class"]) for item in differences)
    for (record, kind), count in sorted(summary.items()):
        print("differing %s records (%s): %d" % (record, kind, count))

    for failure in failures:
        print("FAIL structure: %s" % failure)
    for item in content:
        print("FAIL content: %s record %d at offset %d in %s, %s"
              % (item["record"], item["number"], item["offset"], item["structure"], item["detail"]))
    if failures or content:
        return 1

    if timestamps:
        print("PASS streams match except %d timestamp records (%d bytes)"
              % (len(timestamps), sum(item["bytes"] for item in timestamps)))
    else:
        print("PASS streams are equal record by record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
