#!/usr/bin/env python3
"""Fixed dates in a GDS file."""

import argparse
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATE_RECORD_LENGTH = 28


def clear_dates(data):
    """Zero the dates of the library and of every structure, in place, and count the structures."""
    offset = 0
    structures = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"broken record at byte {offset}")

        # Dates of the library and of each structure
        if kind in (BGNLIB, BGNSTR):
            if length != DATE_RECORD_LENGTH:
                raise ValueError(f"date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + length] = bytes(length - 4)
            structures += kind == BGNSTR

        offset += length
        if kind == ENDLIB:
            return structures
    raise ValueError("the file ends before its ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description="Write a GDS file's dates as zero, as KLayout does "
                                     "when it writes without timestamps.")
    parser.add_argument("gds")
    args = parser.parse_args()

    with open(args.gds, "rb") as stream:
        data = bytearray(stream.read())
    try:
        structures = clear_dates(data)
    except ValueError as error:
        print(f"FAILED: {args.gds}: {error}", file=sys.stderr)
        return 1

    # Replace the file whole, so that a stopped run leaves no half-written GDS
    partial = args.gds + ".dates"
    with open(partial, "wb") as stream:
        stream.write(data)
    os.replace(partial, args.gds)
    print(f"Cleared the dates of {args.gds} and its {structures} structures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
