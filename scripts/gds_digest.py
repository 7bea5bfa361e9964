#!/usr/bin/env python3
"""SHA-256 of a GDS file, as it stands and with its date stamps set to zero.

A GDS file holds the time at which it was written in its BGNLIB record and in
every BGNSTR record, so two writes of the same layout differ there alone.
The second digest sets those dates to zero and keeps every other byte. The
file is read record by record; a record that runs past the end of the file,
a record shorter than its header or a file that does not end with ENDLIB
stops the script with exit status 1.

With --expect DEF_OR_GDS=DIGEST... the digests are compared: a DEF must give
its digest byte for byte, and a GDS either byte for byte ('identical') or
with its dates set to zero ('dates alone differ'); anything else fails.
"""
import argparse
import hashlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


class GdsError(Exception):
    pass


def gds_digests(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    plain = hashlib.sha256(data).hexdigest()
    offset = 0
    dated = 0
    last = None
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f"{path}: record header cut at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            raise GdsError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise GdsError(f"{path}: date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            dated += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if last != ENDLIB:
        raise GdsError(f"{path}: no ENDLIB record")
    return plain, hashlib.sha256(data).hexdigest(), dated


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", help="DEF or GDS files")
    parser.add_argument("--expect", help="a file of 'NAME PLAIN [UNDATED]' lines, one for each file by its base name")
    args = parser.parse_args()
    expected = {}
    if args.expect:
        with open(args.expect) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if words:
                    expected[words[0]] = words[1:]
    failed = 0
    for path in args.files:
        name = path.rsplit("/", 1)[-1]
        try:
            if path.endswith(".gds"):
                plain, undated, dated = gds_digests(path)
                print(f"gds_digest: {name} {plain} {undated} ({dated} date records)")
            else:
                plain, undated = file_digest(path), None
                print(f"gds_digest: {name} {plain}")
        except (GdsError, OSError) as error:
            print(f"gds_digest: FAIL {error}")
            failed += 1
            continue
        if not args.expect:
            continue
        if name not in expected:
            print(f"gds_digest: FAIL {name} has no line in {args.expect}")
            failed += 1
        elif plain == expected[name][0]:
            print(f"gds_digest: {name} identical")
        elif undated is not None and len(expected[name]) > 1 and undated == expected[name][1]:
            print(f"gds_digest: {name} dates alone differ")
        else:
            print(f"gds_digest: FAIL {name} differs from {args.expect}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
