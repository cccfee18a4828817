#!/usr/bin/env python3
"""Trial, not part of the flow: MD5 of a GDS with its timestamps set to zero.

A GDS carries the time it was written in its library and in every cell
(the BGNLIB and BGNSTR records), so two writes of one layout differ in
those bytes. This digest reads every record and hashes it with those dates
zeroed, so that two builds of one layout give one digest. Fails on a file
that is not a sequence of GDS records.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py FILE.gds")
    data = open(sys.argv[1], "rb").read()
    digest = hashlib.md5()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: FAIL truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: FAIL bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    if not records:
        sys.exit("gds_digest: FAIL no record")
    print(f"{digest.hexdigest()}  {sys.argv[1]} ({records} records, dates zeroed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
