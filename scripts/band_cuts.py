#!/usr/bin/env python3
"""Horizontal cut counts across the macro band of a routed top."""

import argparse
import re
import sys


# Read the macros and the routed signal wires of a DEF
def read_def(path, macro_cell):
    macros = []
    wires = []
    units = None
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"\s*COMPONENTS ", line):
                section = "components"
                continue
            if re.match(r"\s*NETS ", line):
                section = "nets"
                continue
            if re.match(r"\s*END (COMPONENTS|NETS)", line):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 text, re.S)
                if match and match.group(2) == macro_cell:
                    macros.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
                continue
            match = re.match(r"\s*-\s+(\S+)", text)
            net = match.group(1) if match else None
            for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", text):
                coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                x, y = None, None
                previous = None
                for raw_x, raw_y in coordinates:
                    x = x if raw_x == "*" else int(raw_x)
                    y = y if raw_y == "*" else int(raw_y)
                    if previous and previous[1] == y and previous[0] != x:
                        wires.append((net, layer, min(previous[0], x), max(previous[0], x), y))
                    previous = (x, y)
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return units, macros, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro-cell", default="fakeregfile_128x64")
    parser.add_argument("--macro-size", default="8.36x33.6", help="width x height in microns")
    parser.add_argument("--tracks", type=int, default=525, help="M6 tracks over a macro")
    args = parser.parse_args()

    width, height = (float(value) for value in args.macro_size.split("x"))
    units, macros, wires = read_def(args.def_file, args.macro_cell)
    if not macros:
        sys.exit(f"{args.def_file}: no {args.macro_cell} placed")
    if not wires:
        sys.exit(f"{args.def_file}: no routed signal wires")
    print(f"band cuts: {len(macros)} macros, {len(wires)} horizontal wire segments read")

    # Count the nets whose horizontal wires cross each macro's centre line
    worst = None
    for name, x, y, orientation in sorted(macros, key=lambda macro: macro[1]):
        centre = x + width * units / 2
        top = y + height * units
        nets = {net for net, layer, x0, x1, wire_y in wires if x0 < centre < x1 and y <= wire_y <= top}
        print(f"{name:48s} {orientation:3s} x {x / units:8.3f} um  {len(nets):4d} nets across")
        if worst is None or len(nets) > worst[1]:
            worst = (name, len(nets))
    print(f"band cuts: worst {worst[1]} nets across {worst[0]}, against {args.tracks} M6 tracks over a macro")


if __name__ == "__main__":
    main()
