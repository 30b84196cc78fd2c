#!/usr/bin/env python3
# ============================================================================
# gds_digest.py  SHA-256 of a GDS without its time stamps
# ============================================================================
"""The stream-out writes the time of writing into the library and structure
headers, so two GDS files of the same layout differ in those bytes. The
digest is taken over every record with those dates set to zero."""

import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_digest: {path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise SystemExit(f"gds_digest: {path}: bad record length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        if kind in (BGNLIB, BGNSTR):
            record[4:] = bytes(len(record) - 4)
        sha.update(record)
        position += length
        records += 1
        if kind == 0x04:
            break
    else:
        raise SystemExit(f"gds_digest: {path}: no ENDLIB record")
    return sha.hexdigest(), records


for path in sys.argv[1:]:
    value, records = digest(path)
    print(f"{value}  {path}  ({records} records)")
