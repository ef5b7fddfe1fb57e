#!/usr/bin/env python3
# Faulted copies of a GDS stream for the fault runs

import argparse
import struct
import sys

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
XY = 0x10


def records(data):
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            return
        yield position, length, record
        position += length
        if record == ENDLIB:
            return


def main():
    parser = argparse.ArgumentParser(description="Write a GDS copy with one change.")
    parser.add_argument("change", choices=("restamp", "move"),
                        help="restamp: new dates in BGNLIB and BGNSTR; move: the first point of a cell's first element, 1 unit east")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--cell", default="", help="cell whose element moves")
    arguments = parser.parse_args()

    with open(arguments.source, "rb") as handle:
        data = bytearray(handle.read())
    structure = ""
    changed = 0
    for position, length, record in records(data):
        if arguments.change == "restamp" and record in (BGNLIB, BGNSTR) and length == 28:
            # Year 2001, January 2, 03:04:05, for both modification and access
            data[position + 4:position + length] = struct.pack(">12h", 2001, 1, 2, 3, 4, 5, 2001, 1, 2, 3, 4, 5)
            changed += 1
        elif record == STRNAME:
            structure = data[position + 4:position + length].rstrip(b"\0").decode()
        elif arguments.change == "move" and record == XY and structure == arguments.cell:
            x, y = struct.unpack(">ii", data[position + 4:position + 12])
            data[position + 4:position + 8] = struct.pack(">i", x + 1)
            print(f"moved the point ({x}, {y}) of an element of {structure} to ({x + 1}, {y})")
            changed = 1
            break
    if changed == 0:
        print(f"nothing to change in {arguments.source}")
        return 1
    if arguments.change == "restamp":
        print(f"restamped {changed} records")
    with open(arguments.output, "wb") as handle:
        handle.write(data)
    return 0


if __name__ == "__main__":
    sys.exit(main())
