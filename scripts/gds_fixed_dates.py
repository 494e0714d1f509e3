#!/usr/bin/env python3
"""Fixed library and structure dates in a GDS, so that a rebuild gives the same file."""

import argparse
import struct
import sys

# Record types that carry two dates (modification and access), six 16-bit fields each
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
FIXED_DATE = (2000, 1, 1, 0, 0, 0) * 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    args = parser.parse_args()

    data = bytearray(open(args.gds, "rb").read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            print(f"FAIL  {args.gds}: record header cut short at byte {position}")
            return 1
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            print(f"FAIL  {args.gds}: record of {length} bytes at byte {position}")
            return 1
        if kind in DATED_RECORDS:
            if length != 28:
                print(f"FAIL  {args.gds}: {DATED_RECORDS[kind]} of {length} bytes at byte {position}")
                return 1
            data[position + 4:position + 28] = struct.pack(">12H", *FIXED_DATE)
            dated += 1
        position += length
        if kind == 0x0400:
            break
    if not dated:
        print(f"FAIL  {args.gds}: no BGNLIB or BGNSTR record")
        return 1

    with open(args.gds, "wb") as out:
        out.write(data)
    print(f"Fixed the dates of {dated} records in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
