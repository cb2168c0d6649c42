#!/usr/bin/env python3
"""MD5 of a GDS file with the write times of its library and structure headers set to zero.

A GDS stream stores the time it was written in each BGNLIB and BGNSTR record, so two writes of the same layout
differ in those bytes only. usage: gds_digest.py FILE..."""

import hashlib
import struct
import sys

TIMED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"FAIL {path}: unreadable record at byte {offset}")
        if record in TIMED_RECORDS:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
        if record == 0x0400:
            break
    else:
        raise SystemExit(f"FAIL {path}: no ENDLIB record")
    return hashlib.md5(data).hexdigest()


for path in sys.argv[1:]:
    print(digest(path), path)
