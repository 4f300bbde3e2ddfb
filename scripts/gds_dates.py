#!/usr/bin/env python3
"""Sets every library and structure date in a GDS file to 1970-01-01 00:00:00.

The flow's GDS merge (KLayout) writes the time of the merge into each
BGNLIB and BGNSTR record, so a merge run again on the same layout gives a
file with another checksum. Sign-off compares a hardened block's GDS at the
top with the GDS of the block's own run by checksum, so the block's GDS must
come out the same each time it is merged. Only the date fields change; the
file is rewritten in place.

The file is read record by record; a record shorter than its header, a
record that runs past the end of the file, or a file without ENDLIB is an
error, and the file is then left as it was.

    python3 scripts/gds_dates.py FILE.gds
    python3 scripts/gds_dates.py --self-test
"""

import os
import struct
import sys
import tempfile

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
DATE = struct.pack(">12h", 1970, 1, 1, 0, 0, 0, 1970, 1, 1, 0, 0, 0)


def fix_dates(data):
    """Returns (patched bytes, number of dated records); raises ValueError."""
    out = bytearray(data)
    offset = 0
    dated = 0
    size = len(out)
    while True:
        if offset + 4 > size:
            raise ValueError(f"record header cut off at byte {offset} of {size}, before ENDLIB")
        length, rtype = struct.unpack_from(">HB", out, offset)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {offset}")
        if offset + length > size:
            raise ValueError(f"record of type 0x{rtype:02x} at byte {offset} runs past the end of the file")
        if rtype in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"date record of type 0x{rtype:02x} at byte {offset} has length {length}, not 28")
            out[offset + 4:offset + 28] = DATE
            dated += 1
        offset += length
        if rtype == ENDLIB:
            break
    if dated == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(out), dated


def rewrite(path):
    with open(path, "rb") as handle:
        data = handle.read()
    patched, dated = fix_dates(data)
    folder = os.path.dirname(os.path.abspath(path))
    handle, temp = tempfile.mkstemp(dir=folder, suffix=".gds")
    with os.fdopen(handle, "wb") as stream:
        stream.write(patched)
    os.chmod(temp, 0o644)
    os.replace(temp, path)
    print(f"gds_dates: {path}: {dated} dated records set to 1970-01-01")


def record(rtype, payload=b"", datatype=0):
    return struct.pack(">HBB", 4 + len(payload), rtype, datatype) + payload


def self_test():
    stamp = struct.pack(">12h", 2026, 12, 28, 6, 55, 51, 2026, 12, 28, 6, 55, 51)
    good = (record(0x00, b"\x02\x58", 2) + record(BGNLIB, stamp, 2) + record(0x02, b"LIB\x00", 6)
            + record(BGNSTR, stamp, 2) + record(0x06, b"TOP\x00", 6) + record(0x07) + record(ENDLIB))
    patched, dated = fix_dates(good)
    if dated != 2 or stamp in patched or patched.count(DATE) != 2 or len(patched) != len(good):
        print("gds_dates self-test: the dates of a good file were not set")
        return 1
    other = good.replace(stamp, struct.pack(">12h", 2025, 1, 2, 3, 4, 5, 2025, 1, 2, 3, 4, 5))
    if fix_dates(other)[0] != patched:
        print("gds_dates self-test: two merges of one layout still differ")
        return 1
    bad_inputs = {
        "cut off before ENDLIB": good[:-4],
        "zero-length record": good[:6] + b"\x00\x00\x01\x02" + good[10:],
        "record past the end": good[:-4] + struct.pack(">HBB", 40, ENDLIB, 0),
    }
    for name, bad in bad_inputs.items():
        try:
            fix_dates(bad)
        except ValueError as error:
            print(f"gds_dates self-test: {name}: fails as it should ({error})")
            continue
        print(f"gds_dates self-test: {name}: was accepted")
        return 1
    print("gds_dates self-test: passed")
    return 0


def main(argv):
    if argv == ["--self-test"]:
        return self_test()
    if len(argv) != 1:
        print(__doc__)
        return 2
    try:
        rewrite(argv[0])
    except (OSError, ValueError) as error:
        print(f"gds_dates: {argv[0]}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
