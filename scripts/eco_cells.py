#!/usr/bin/env python3
"""Cells that an ECO added, removed, moved and resized, class by class."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Map each component of a DEF to its master, status, place and orientation."""
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    body = text[start.end():end.start()]
    components = {}
    for entry in body.split(";"):
        if not entry.strip():
            continue
        match = COMPONENT.match(entry)
        if not match:
            sys.exit(f"FAIL: {path}: unread component entry {entry.strip()[:60]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place:
            sys.exit(f"FAIL: {path}: component {name} is not placed")
        components[name] = (master, place.group(1), (int(place.group(2)), int(place.group(3))), place.group(4))
    if len(components) != int(start.group(1)):
        sys.exit(f"FAIL: {path}: read {len(components)} components of {start.group(1)}")
    nets = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not nets:
        sys.exit(f"FAIL: {path} has no NETS section")
    return components, int(nets.group(1))


def kind(master):
    """Class of a cell by its master."""
    for pattern, name in ((r"^(FILLER|DECAP)", "fill"), (r"^TAPCELL", "tap"), (r"^SDFH", "scan flop"),
                          (r"^DLL", "lockup latch"), (r"^ICG", "clock gate"), (r"^(BUF|HB)", "buffer"),
                          (r"^INV", "inverter")):
        if re.match(pattern, master):
            return name
    if master in ("collide_tile",) or master.startswith("fakeregfile"):
        return "block"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-removed", type=int, required=True)
    args = parser.parse_args()

    start, start_nets = read_components(args.start)
    final, final_nets = read_components(args.final)
    print(f"start {args.start}: {len(start)} cells, {start_nets} nets")
    print(f"final {args.final}: {len(final)} cells, {final_nets} nets")

    classes = ["scan flop", "lockup latch", "clock gate", "buffer", "inverter", "other logic", "block", "tap", "fill"]
    added = {name: 0 for name in classes}
    removed = {name: 0 for name in classes}
    moved = {name: 0 for name in classes}
    resized = {name: 0 for name in classes}
    for name, (master, status, place, orient) in final.items():
        if name not in start:
            added[kind(master)] += 1
            continue
        start_master, start_status, start_place, start_orient = start[name]
        if (start_place, start_orient) != (place, orient):
            moved[kind(start_master)] += 1
        if start_master != master:
            resized[kind(start_master)] += 1
    for name, (master, status, place, orient) in start.items():
        if name not in final:
            removed[kind(master)] += 1

    print(f"{'class':<14}{'added':>8}{'removed':>9}{'moved':>7}{'resized':>9}")
    for name in classes:
        print(f"{name:<14}{added[name]:>8}{removed[name]:>9}{moved[name]:>7}{resized[name]:>9}")

    logic = [name for name in classes if name not in ("fill", "tap", "block")]
    logic_added = sum(added[name] for name in logic)
    logic_removed = sum(removed[name] for name in logic)
    logic_moved = sum(moved[name] for name in classes if name != "fill")
    status = 0
    for label, value, limit in (("logic cells added", logic_added, args.max_added),
                                ("logic cells removed", logic_removed, args.max_removed),
                                ("start cells moved, fill aside", logic_moved, 0)):
        verdict = "pass" if value <= limit else "miss"
        if verdict == "miss":
            status = 1
        print(f"check eco_cells {verdict} {label}: {value} (at most {limit})")
    sys.exit(status)


if __name__ == "__main__":
    main()
