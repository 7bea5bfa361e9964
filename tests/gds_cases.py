#!/usr/bin/env python3
"""Write the small GDS files of the digest check's cases into a folder.

good.gds is one cell with one box; dated.gds is the same written at another
time; moved.gds has the box one unit to the right; cut.gds ends before its
ENDLIB. expect.txt holds good.gds's digests, as scripts/gds_digest.py prints
them, under the name of each copy.
"""
import hashlib
import pathlib
import struct
import sys


def record(kind, data=b""):
    return struct.pack(">HH", 4 + len(data), kind) + data


def shorts(*values):
    return struct.pack(f">{len(values)}h", *values)


def library(stamp, x):
    date = shorts(*stamp, *stamp)
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")
    box = struct.pack(">10i", x, 0, x + 10, 0, x + 10, 10, x, 10, x, 0)
    return b"".join([
        record(0x0002, shorts(600)), record(0x0102, date), record(0x0206, b"CASES\0"), record(0x0305, units),
        record(0x0502, date), record(0x0606, b"TOP\0"),
        record(0x0800), record(0x0D02, shorts(1)), record(0x0E02, shorts(0)), record(0x1003, box), record(0x1100),
        record(0x0700), record(0x0400),
    ])


def undated(data):
    data = bytearray(data)
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if kind in (0x0102, 0x0502):
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
    return bytes(data)


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    good = library((2026, 12, 22, 22, 55, 41), 0)
    cases = {
        "good.gds": good,
        "dated.gds": library((2026, 12, 23, 3, 1, 2), 0),
        "moved.gds": library((2026, 12, 22, 22, 55, 41), 1),
        "cut.gds": good[:-4],
    }
    lines = []
    for name, data in cases.items():
        (folder / name).write_bytes(data)
        lines.append(f"{name} {hashlib.sha256(good).hexdigest()} {hashlib.sha256(undated(good)).hexdigest()}\n")
    (folder / "expect.txt").write_text("".join(lines))


if __name__ == "__main__":
    main()
