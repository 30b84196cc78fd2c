#!/usr/bin/env python3
# ============================================================================
# layout_digest.py  Digests of a level's final DEF and GDS
# ============================================================================

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_digest(path):
    """SHA-256 of every GDS record, with the dates of BGNLIB and BGNSTR zeroed.

    The stream-out writes the time of the run into those two records, so the
    raw file differs between two runs of the same layout.
    """
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout_digest: {path}: record header cut at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout_digest: {path}: record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        sys.exit(f"layout_digest: {path}: no ENDLIB record")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="digests of final DEF and GDS files")
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    args = parser.parse_args()
    if not args.defs and not args.gds:
        sys.exit("layout_digest: no file given")
    for path in args.defs:
        with open(path, "rb") as stream:
            print(f"{hashlib.sha256(stream.read()).hexdigest()}  def  {path}")
    for path in args.gds:
        print(f"{gds_digest(path)}  gds  {path}")


if __name__ == "__main__":
    main()
