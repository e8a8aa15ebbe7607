#!/usr/bin/env python3
"""SHA-1 of a GDSII stream with the dates of its library and structure
records (BGNLIB, BGNSTR) set to zero, so that two writes of one layout
compare equal. Prints the hash, the number of records zeroed and the path.
Exits with 1 on a stream that ends inside a record or has no ENDLIB.

Used by run r32 (runs/r32_release_2_4_clean.rst) to compare its GDS with
run r31's.
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x01, 0x05, 0x04


def hash_without_dates(path):
    data = bytearray(open(path, "rb").read())
    pos, zeroed, ended = 0, 0, False
    while pos + 4 <= len(data):
        length, rtype = struct.unpack(">HB", data[pos:pos + 3])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        if rtype in (BGNLIB, BGNSTR):
            data[pos + 4:pos + length] = bytes(length - 4)
            zeroed += 1
        if rtype == ENDLIB:
            ended = True
            break
        pos += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha1(bytes(data)).hexdigest(), zeroed


def main(paths):
    if not paths:
        print("usage: gds_hash_without_dates.py FILE.gds ...", file=sys.stderr)
        return 1
    status = 0
    for path in paths:
        try:
            digest, zeroed = hash_without_dates(path)
        except (OSError, ValueError) as err:
            print(f"gds_hash_without_dates: {err}", file=sys.stderr)
            status = 1
            continue
        print(f"{digest}  {zeroed} date records zeroed  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
