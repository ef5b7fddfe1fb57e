#!/usr/bin/env python3
# AHB-Lite timing arcs of the top

import argparse
import csv
import hashlib
import os
import re
import sys

from compare_views import TIME_UNITS, ViewError, liberty_arcs, parse_liberty, table_points, table_value

CORNERS = ("ss", "tt", "ff")
CLOCK = "fabric_clk"
PREFIX = "ahb_"
CONSTRAINTS = ("rise_constraint", "fall_constraint")
COLUMNS = ["corner", "pin", "related_pin", "timing_type", "table", "index_1", "index_2", "values"]


# Order bus bits by index after their bus
def pin_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def arc_order(name):
    return pin_order(name[0]) + name[1:]


def arc_label(name):
    pin, related, timing_type, table = name
    if related:
        return f"{related} -> {pin} {timing_type} {table}"
    return f"{pin} {timing_type}"


def text(values):
    return " ".join(f"{value:.10g}" for value in values)


def file_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Collect the input pins of the single cell, bus bits included
def input_pins(library):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells, expected 1")
    pins = {}
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            members = [(group, group["attributes"].get("direction"))]
        elif group["type"] == "bus":
            direction = group["attributes"].get("direction")
            members = [(pin, pin["attributes"].get("direction", direction)) for pin in group["groups"] if pin["type"] == "pin"]
        else:
            continue
        for pin, direction in members:
            if direction == "input":
                pins[pin["args"][0]] = pin
    return pins


# Read the AHB-Lite input pins, their setup arcs against the fabric clock and
# the clock's minimum period, all in ps
def read_view(path):
    library = parse_liberty(path)
    unit = library["attributes"].get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise ViewError(f"{path}: time unit {unit}")
    scale = TIME_UNITS[unit]
    inputs = input_pins(library)
    pins = {name for name in inputs if name.startswith(PREFIX)}
    if not pins:
        raise ViewError(f"{path}: no AHB-Lite input pins")
    if CLOCK not in inputs:
        raise ViewError(f"{path}: no input pin {CLOCK}")

    arcs = {}
    for key, (axes, indices, values) in liberty_arcs(path).items():
        pin, related, timing_type, _, _, _, _, table = key
        setup = pin in pins and related == CLOCK and timing_type.startswith("setup_") and table in CONSTRAINTS
        period = pin == CLOCK and timing_type == "minimum_period"
        if not (setup or period):
            continue
        name = (pin, related, timing_type, table)
        # Conditional or repeated groups would share one row of the table, so
        # they stop the run instead of one of them being dropped
        if name in arcs:
            raise ViewError(f"{path}: {arc_label(name)} appears more than once")
        if indices[2]:
            raise ViewError(f"{path}: {arc_label(name)} has a third index")
        # Scale transition indices too, since liberty_arcs scales the values alone
        scaled = [[value * scale for value in index] if axis and axis.endswith("_transition") else list(index)
                  for axis, index in zip(axes, indices[:2])]
        arcs[name] = (tuple(scaled[0]), tuple(scaled[1]), [value for row in values for value in row])

    minimum = inputs[CLOCK]["attributes"].get("min_period")
    if minimum is not None:
        arcs[(CLOCK, "", "min_period", "min_period")] = ((), (), [float(minimum) * scale])
    if not any(name[0] == CLOCK for name in arcs):
        raise ViewError(f"{path}: {CLOCK} has no minimum period")
    return pins, arcs


def corner_paths(pairs):
    views = dict((corner.lower(), path) for corner, path in pairs)
    if sorted(views) != sorted(CORNERS) or len(pairs) != len(CORNERS):
        raise ViewError(f"corners {' '.join(corner for corner, _ in pairs)}, expected one each of {' '.join(CORNERS)}")
    return [(corner, views[corner]) for corner in CORNERS]


def write_table(arguments):
    rows = []
    sources = []
    for corner, path in corner_paths(arguments.corner):
        print(f"Reading {path}", flush=True)
        pins, arcs = read_view(path)
        bare = sorted(pins - {name[0] for name in arcs}, key=pin_order)
        period = sum(1 for name in arcs if name[0] == CLOCK)
        print(f"{corner.upper()}: {len(pins)} AHB-Lite inputs, {len(pins) - len(bare)} with setup arcs, "
              f"{len(arcs) - period} setup tables and {period} of the clock period", flush=True)
        rows += [[corner, pin, "", "", "", "", "", ""] for pin in bare]
        for name in sorted(arcs, key=arc_order):
            index_1, index_2, values = arcs[name]
            rows.append([corner, *name, text(index_1), text(index_2), text(values)])
        sources.append(f"# {os.path.basename(path)} sha256 {file_checksum(path)}")

    header = [
        f"# Generated by scripts/ahb_arcs.py from {arguments.source} through {arguments.command}",
        "# This file must not be edited. Write it again with that command.",
        f"# Setup arcs of the AHB-Lite inputs against {CLOCK} and the clock's minimum period, times in ps.",
        "# Indices and values are space-separated, values in row order. A row without a timing type",
        "# is an AHB-Lite input that has no setup arc.",
    ] + sources

    # Write beside the table and rename, so that a failed run leaves the old one
    partial = arguments.out + ".partial"
    with open(partial, "w", newline="") as handle:
        handle.write("\n".join(header) + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(partial, arguments.out)
    print(f"Wrote {arguments.out}: {len(rows)} rows")
    return 0


# Read the pins and arcs of each corner of a table
def read_table(path):
    corners = {}
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            row = next(csv.reader([line]))
            if header is None:
                header = row
                if header != COLUMNS:
                    raise ViewError(f"{path}:{number}: columns {','.join(row)}")
                continue
            if len(row) != len(COLUMNS):
                raise ViewError(f"{path}:{number}: {len(row)} fields, expected {len(COLUMNS)}")
            corner, pin, related, timing_type, table, index_1, index_2, values = row
            if corner not in CORNERS:
                raise ViewError(f"{path}:{number}: corner {corner}")
            pins, arcs = corners.setdefault(corner, (set(), {}))
            if pin.startswith(PREFIX):
                pins.add(pin)
            if not timing_type:
                continue
            name = (pin, related, timing_type, table)
            if name in arcs:
                raise ViewError(f"{path}:{number}: {arc_label(name)} appears twice")
            index_1 = tuple(float(value) for value in index_1.split())
            index_2 = tuple(float(value) for value in index_2.split())
            values = [float(value) for value in values.split()]
            if len(values) != max(len(index_1), 1) * max(len(index_2), 1):
                raise ViewError(f"{path}:{number}: {len(values)} values for indices of {len(index_1)} and {len(index_2)}")
            arcs[name] = (index_1, index_2, values)
    if header is None:
        raise ViewError(f"{path}: no rows")
    return corners


# Split values in row order into rows, one row for a table of one axis
def table_rows(index_1, index_2, values):
    width = len(index_2) or len(index_1) or 1
    return [values[start:start + width] for start in range(0, len(values), width)]


# Match indices to 1e-6 ps, the rounding of a unit conversion
def same_index(index, other):
    return len(index) == len(other) and all(abs(value - base) <= 1e-6 for value, base in zip(index, other))


# Name the index point of a value from its place in row order
def table_point(index_1, index_2, position):
    if not index_1:
        return "(scalar)"
    if not index_2:
        return f"at ({index_1[position]:g})"
    return f"at ({index_1[position // len(index_2)]:g}, {index_2[position % len(index_2)]:g})"


def compare_corner(corner, base, view, limit):
    base_pins, base_arcs = base
    pins, arcs = view
    misses = [f"pin {pin} missing" for pin in sorted(base_pins - pins, key=pin_order)]
    misses += [f"pin {pin} extra" for pin in sorted(pins - base_pins, key=pin_order)]
    misses += [f"{arc_label(name)} missing" for name in sorted(set(base_arcs) - set(arcs), key=arc_order)]
    misses += [f"{arc_label(name)} extra" for name in sorted(set(arcs) - set(base_arcs), key=arc_order)]

    differences = []
    reindexed = 0
    for name in sorted(set(base_arcs) & set(arcs), key=arc_order):
        base_index_1, base_index_2, base_values = base_arcs[name]
        index_1, index_2, values = arcs[name]
        if len(values) != max(len(index_1), 1) * max(len(index_2), 1):
            misses.append(f"{arc_label(name)}: {len(values)} values for indices of {len(index_1)} and {len(index_2)}")
            continue

        # Read a view whose index moved (the clock's and pins' transition
        # limits move by fractions of a picosecond from run to run) at the
        # table's own points
        if not (same_index(index_1, base_index_1) and same_index(index_2, base_index_2)):
            reindexed += 1
            points = table_points((base_index_1, base_index_2), table_rows(base_index_1, base_index_2, base_values))
            rows = table_rows(index_1, index_2, values)
            values = [table_value((index_1, index_2), rows, *point) for point, _ in points]
        position, difference = max(enumerate(value - base_value for value, base_value in zip(values, base_values)),
                                   key=lambda item: abs(item[1]))
        differences.append((round(difference, 6), name, table_point(base_index_1, base_index_2, position)))

    differences.sort(key=lambda item: abs(item[0]), reverse=True)
    over = [item for item in differences if abs(item[0]) > limit]
    label = corner.upper()
    print(f"{label}: {len(arcs)} tables in the view, {len(base_arcs)} in the table, {len(pins)} AHB-Lite inputs", flush=True)
    for difference, name, point in differences[:5]:
        mark = "OVER " if abs(difference) > limit else "worst"
        print(f"  {mark}  {label} {arc_label(name)}: {difference:+.2f} ps {point}")
    for miss in misses[:12]:
        print(f"  MISS  {label} {miss}")
    if len(misses) > 12:
        print(f"  ... {len(misses) - 12} more")

    worst = f"{differences[0][0]:+.2f} ps" if differences else "none"
    summary = f"worst {worst}, {len(differences)} arcs compared, {len(over)} over {limit:g} ps"
    if reindexed:
        summary += f", {reindexed} read at the table's points"
    if misses:
        summary += f", {len(misses)} unmatched"
    passed = bool(differences) and not over and not misses
    return passed, summary


def check_views(arguments):
    views = corner_paths(arguments.corner)
    try:
        table = read_table(arguments.table)
    except (ViewError, OSError, ValueError) as error:
        for corner, _ in views:
            print(f"check {arguments.key}_{corner} miss table unreadable: {error}")
        return 1
    print(f"Table {arguments.table}: {sum(len(arcs) for _, arcs in table.values())} tables in {len(table)} corners", flush=True)

    failed = 0
    for corner, path in views:
        key = f"{arguments.key}_{corner}"
        if corner not in table:
            print(f"check {key} miss no {corner} rows in {arguments.table}")
            failed += 1
            continue
        print(f"Reading {path}", flush=True)
        try:
            view = read_view(path)
        except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
            print(f"check {key} miss {path} not read: {error}")
            failed += 1
            continue
        passed, summary = compare_corner(corner, table[corner], view, arguments.limit)
        print(f"check {key} {'pass' if passed else 'miss'} {summary}", flush=True)
        failed += 0 if passed else 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="AHB-Lite setup arcs and fabric clock period of the top's timing views.")
    commands = parser.add_subparsers(dest="subcommand", required=True)
    write = commands.add_parser("write", help="write the arcs of three corners into a table")
    write.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    write.add_argument("--out", required=True)
    write.add_argument("--source", required=True, help="views named in the table's header")
    write.add_argument("--command", required=True, help="command named in the table's header")
    check = commands.add_parser("check", help="compare three corners with a table")
    check.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    check.add_argument("--table", required=True)
    check.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    check.add_argument("--key", default="top_ahb_views")
    arguments = parser.parse_args()
    try:
        if arguments.subcommand == "write":
            return write_table(arguments)
        return check_views(arguments)
    except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
        if arguments.subcommand == "write":
            print(f"ahb_arcs: table not written: {error}")
        else:
            for corner in CORNERS:
                print(f"check {arguments.key}_{corner} miss {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
