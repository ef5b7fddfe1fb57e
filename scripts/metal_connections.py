#!/usr/bin/env python3
# Connection list of a metal-only change

import argparse
import re
import sys
from collections import namedtuple

SPARE = re.compile(r"^spare_(\d+)_(.+)$")
RULE = re.compile(r"^=+(?: +=+)*\s*$")
UNDERLINE = re.compile(r"^([=\-~^])\1+\s*$")
DRIVERS = {"high": "tie_high", "low": "tie_low", "clock": "clock_gate"}
Connection = namedtuple("Connection", "line instance pin before after")


# Read the list: one pin a line, "instance pin net_before net_after", with
# '-' for no net. Malformed lines come back as faults, not as an error, so
# that the check can name each of them.
def read_list(path):
    connections, faults = [], []
    seen = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4:
            faults.append(f"line {number} has {len(fields)} fields, not 4: '{line.strip()}'")
            continue
        instance, pin, before, after = fields
        if "-" in (instance, pin):
            faults.append(f"line {number} names no {'instance' if instance == '-' else 'pin'}")
            continue
        if before == after:
            faults.append(f"line {number}: {instance} {pin} stays on {before}")
            continue
        if (instance, pin) in seen:
            faults.append(f"line {number}: {instance} {pin} is named again, first on line {seen[(instance, pin)]}")
            continue
        seen[(instance, pin)] = number
        connections.append(Connection(number, instance, pin, before, after))
    if not connections and not faults:
        faults.append(f"{path} lists no connection")
    return connections, faults


def net(name):
    return None if name == "-" else name


# Clusters a list uses: those of the spare cells it names and of the spare
# nets that it puts other pins on
def used_clusters(connections):
    used = {}
    for entry in connections:
        match = SPARE.match(entry.instance)
        if match:
            used.setdefault(int(match.group(1)), set()).add(match.group(2))
        for name in (entry.before, entry.after):
            match = SPARE.match(name)
            if match and not entry.instance.startswith(f"spare_{match.group(1)}_"):
                roles = used.setdefault(int(match.group(1)), set())
                if match.group(2) in DRIVERS:
                    roles.add(DRIVERS[match.group(2)])
    return used


# Spare map
def cells(line, spans):
    values = []
    for index, (start, end) in enumerate(spans):
        end = len(line) if index == len(spans) - 1 else spans[index + 1][0]
        values.append(line[start:end].strip().replace("``", ""))
    return values


# Read the simple tables of the map, keyed by section and first column name
def read_map(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables = {}
    sections = []
    position = 0
    while position < len(lines):
        line = lines[position]
        following = lines[position + 1] if position + 1 < len(lines) else ""
        if line.strip() and UNDERLINE.match(following) and len(following.strip()) >= len(line.strip()) \
                and not RULE.match(line):
            depth = "=-~^".index(following[0])
            sections = sections[:depth] + [line.strip()]
            position += 2
            continue
        if RULE.match(line) and position + 2 < len(lines) and RULE.match(lines[position + 2]):
            spans = [match.span() for match in re.finditer(r"=+", line)]
            header = cells(lines[position + 1], spans)
            rows = []
            position += 3
            while position < len(lines) and not RULE.match(lines[position]):
                if lines[position].strip():
                    rows.append(dict(zip(header, cells(lines[position], spans))))
                position += 1
            tables[(tuple(sections), header[0])] = rows
        position += 1
    return tables


def find_table(tables, level, first):
    for (sections, column), rows in tables.items():
        if level in sections and column == first:
            return rows
    return None


def check(arguments):
    key = arguments.key
    misses = []

    # Read the list and the map
    try:
        print(f"Reading {arguments.connections}", flush=True)
        connections, faults = read_list(arguments.connections)
        misses += faults
        spares = [entry for entry in connections if SPARE.match(entry.instance)]
        print(f"  {len(connections)} pins, {len(spares)} of them on spare cells, {len(faults)} malformed lines", flush=True)
        print(f"Reading {arguments.map}", flush=True)
        tables = read_map(arguments.map)
    except (OSError, UnicodeDecodeError) as error:
        print(f"check {key} miss could not be checked: {type(error).__name__}: {error}")
        return 1
    clusters = find_table(tables, arguments.level, "Cluster")
    roles = find_table(tables, "Spare cells", "Role") or []
    used_rows = find_table(tables, arguments.level, "Cell")
    if clusters is None:
        print(f"check {key} miss could not be checked: {arguments.map} has no cluster table of {arguments.level}")
        return 1
    clusters = {row["Cluster"]: row for row in clusters}
    roles = {row["Role"] for row in roles}
    print(f"  {arguments.level}: {len(clusters)} clusters, "
          f"{sum(1 for row in clusters.values() if row['Domain'] == arguments.domain)} on {arguments.domain}, "
          f"{sum(1 for row in clusters.values() if row['State'].startswith('used'))} used, "
          f"{len(used_rows) if used_rows is not None else 'no'} rows of used spare cells", flush=True)

    # Hold each spare cell and spare net to the map
    def cluster_faults(name, number):
        row = clusters.get(str(number))
        if row is None:
            return [f"{name}: cluster {number} is not in the {arguments.level} map"]
        found = []
        if row["Domain"] != arguments.domain:
            found.append(f"{name}: cluster {number} is on {row['Domain']}, not {arguments.domain}")
        if not row["State"].startswith("used"):
            found.append(f"{name}: cluster {number} is marked {row['State'] or 'nothing'} in the map, not used")
        return found

    named = set()
    for entry in connections:
        for name in (entry.instance, entry.before, entry.after):
            match = SPARE.match(name)
            if not match or name in named:
                continue
            named.add(name)
            if name == entry.instance and roles and match.group(2) not in roles:
                misses.append(f"{name}: {match.group(2)} is no role of a cluster")
            misses += cluster_faults(name, int(match.group(1)))

    # Compare the spare pins with the map's rows of used cells
    if spares and used_rows is None:
        misses.append(f"{arguments.map} lists no used spare cells of {arguments.level}")
    elif spares:
        rows = {(row["Cell"], row["Pin"]): row for row in used_rows}
        for entry in spares:
            row = rows.pop((entry.instance, entry.pin), None)
            if row is None:
                misses.append(f"{entry.instance} {entry.pin} (line {entry.line}) is not among the map's used spare cells")
                continue
            if (row["Net before"], row["Net after"]) != (entry.before, entry.after):
                misses.append(f"{entry.instance} {entry.pin}: {row['Net before']} to {row['Net after']} in the map, "
                              f"{entry.before} to {entry.after} in the list")
            if row.get("Layout") != (entry.after if entry.after != "-" else "open"):
                misses.append(f"{entry.instance} {entry.pin} is on {row.get('Layout', 'no net')} in the map's layout, not {entry.after}")
        misses += [f"{cell} {pin} is a used spare pin of the map but not in the list" for cell, pin in sorted(rows)]

    for miss in misses[:30]:
        print(f"  MISS  {miss}", flush=True)
    if len(misses) > 30:
        print(f"  ... {len(misses) - 30} more", flush=True)
    numbers = sorted(used_clusters(connections))
    if misses:
        print(f"check {key} miss {len(misses)} fault{'s' if len(misses) != 1 else ''} in {len(connections)} listed pins, {misses[0]}")
        return 1
    print(f"check {key} pass {len(connections)} listed pins, {len(spares)} on spare cells of "
          f"{arguments.domain} cluster{'s' if len(numbers) != 1 else ''} {', '.join(map(str, numbers)) or 'none'}, "
          f"used in the map as listed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check a metal change's connection list against the spare map.")
    parser.add_argument("connections", help="connection list, one pin a line")
    parser.add_argument("--map", required=True, help="spare map, as written by spare_cells.py map")
    parser.add_argument("--level", default="abacus_lbm", help="section of the map that the list changes")
    parser.add_argument("--domain", default="fabric_clk", help="clock domain of the clusters that the list may use")
    parser.add_argument("--key", default="metal_connections", help="name in the check line")
    return check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
