#!/usr/bin/env python3
"""Cells of the ECO logic's netlist as a Tcl list for the ECO stage."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist of the ECO logic")
    parser.add_argument("output", help="Tcl file to write")
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"{args.netlist}: assign statements are not handled")

    # Ports and their directions
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((f"{name}[{bit}]", direction))
            else:
                ports.append((name, direction))

    # Cell instances: master, name, pin connections
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body)
        if not pins:
            sys.exit(f"{args.netlist}: cell {name} has no connections")
        cells.append((master, name.lstrip("\\"), [(pin, net.strip().lstrip("\\")) for pin, net in pins]))
    if not cells:
        sys.exit(f"{args.netlist}: no cells")

    def braced(word):
        return "{" + word + "}"

    with open(args.output, "w") as out:
        out.write(f"# Generated from {args.netlist} by flow/abacus_lbm_progress/eco_cells.py; do not edit\n")
        out.write("set eco_ports {\n")
        for name, direction in ports:
            out.write(f"    {{{braced(name)} {direction}}}\n")
        out.write("}\nset eco_cells {\n")
        for master, name, pins in cells:
            pairs = " ".join(f"{pin} {braced(net)}" for pin, net in pins)
            out.write(f"    {{{braced(name)} {master} {{{pairs}}}}}\n")
        out.write("}\n")
    print(f"eco cells: {len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    main()
