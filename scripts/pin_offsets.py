#!/usr/bin/env python3
# Pin offsets of the tile's west and east edges

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

PAIRS = (("site_in_valid", "site_out_valid"), ("site_in_data", "site_out_data"),
         ("site_in_mark", "site_out_mark"), ("result_bus_in", "result_bus_out"))


class PinError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise PinError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise PinError("no UNITS line")
    return int(match.group(1))


def die_area(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise PinError("no rectangular DIEAREA")
    return tuple(int(value) for value in match.groups())


# Turn a point by a DEF orientation
def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# Read a DEF's signal pins
def def_pins(text):
    count, body = section(text, "PINS")
    pins = {}
    entries = re.split(r"\n\s*- ", "\n" + body)[1:]
    if len(entries) != count:
        raise PinError(f"PINS announces {count} pins, {len(entries)} read")
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(layers) != 1 or not place:
            raise PinError(f"pin {name}: {len(layers)} shapes, placed {bool(place)}")
        layer, x1, y1, x2, y2 = layers[0]
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        corners = [transform(orient, int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
        x = px + (corners[0][0] + corners[1][0]) / 2
        y = py + (corners[0][1] + corners[1][1]) / 2
        low = px + min(corners[0][0], corners[1][0])
        high = px + max(corners[0][0], corners[1][0])
        pins[name] = (layer, x, y, low, high)
    return pins


# Read a LEF macro's pins
def lef_macro(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not match:
        raise PinError(f"{path} has no macro {macro}")
    body = match.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise PinError(f"macro {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        layer = re.search(r"LAYER (\S+) ;", pin_body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", pin_body)
        if not layer or not rect:
            raise PinError(f"pin {name} of {macro} has no shape")
        x1, y1, x2, y2 = (float(value) for value in rect.groups())
        pins[name] = (layer.group(1), (x1 + x2) / 2, (y1 + y2) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def bus_width(pins, port):
    bits = [int(match.group(1)) for name in pins for match in [re.fullmatch(rf"{port}\[(\d+)\]", name)] if match]
    if port in pins:
        return None
    if not bits or sorted(bits) != list(range(len(bits))):
        raise PinError(f"port {port} has bits {sorted(bits)[:5]}...")
    return len(bits)


# Pair west and east pins
def pin_pairs(pins):
    pairs = []
    for west, east in PAIRS:
        width = bus_width(pins, west)
        if width != bus_width(pins, east):
            raise PinError(f"{west} and {east} differ in width")
        if width is None:
            pairs.append((west, east))
        else:
            pairs.extend((f"{west}[{bit}]", f"{east}[{bit}]") for bit in range(width))
    return pairs


def tile_table(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = def_units(text)
    x0, y0, x1, y1 = die_area(text)
    pins = def_pins(text)
    rows = []
    for west, east in pin_pairs(pins):
        west_layer, _, west_y, west_low, _ = pins[west]
        east_layer, _, east_y, _, east_high = pins[east]
        problems = []
        if west_low != x0:
            problems.append("west pin off the west edge")
        if east_high != x1:
            problems.append("east pin off the east edge")
        if west_layer != east_layer:
            problems.append("layer")
        if west_y != east_y:
            problems.append("offset")
        rows.append((west, east, west_layer, east_layer, (west_y - y0) / units, (east_y - y0) / units, problems))
    return rows, ((x1 - x0) / units, (y1 - y0) / units)


def def_components(text, cell):
    _, body = section(text, "COMPONENTS")
    placed = {}
    for match in re.finditer(rf"^\s*- (\S+) {re.escape(cell)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", body, re.M):
        placed[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return placed


# Map instance pins to nets
def def_nets(text, instances):
    _, body = section(text, "NETS")
    nets = {}
    for entry in re.split(r"\n\s*- ", "\n" + body)[1:]:
        head = re.split(r"\s\+ ", entry, maxsplit=1)[0]
        name = head.split()[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            instance = instance.replace("\\", "")
            if instance in instances:
                nets[(instance, pin.replace("\\", ""))] = name
    return nets


def top_boundaries(def_path, lef_path, cell):
    with open(def_path) as handle:
        text = handle.read()
    units = def_units(text)
    width, height, lef_pins = lef_macro(lef_path, cell)
    tiles = def_components(text, cell)
    if not tiles:
        raise PinError(f"{def_path} places no {cell}")
    nets = def_nets(text, tiles)

    # Order the tiles by the site stream, each fed by the one before
    fed_by = {}
    for tile in tiles:
        net = nets.get((tile, "site_in_valid"))
        sources = [other for other in tiles if other != tile and nets.get((other, "site_out_valid")) == net]
        fed_by[tile] = sources[0] if len(sources) == 1 else None
    order = [tile for tile in tiles if fed_by[tile] is None]
    if len(order) != 1:
        raise PinError(f"{len(order)} tiles are fed by no other tile")
    while len(order) < len(tiles):
        following = [tile for tile, source in fed_by.items() if source == order[-1]]
        if len(following) != 1:
            raise PinError(f"{len(following)} tiles follow {order[-1]}")
        order.append(following[0])

    def absolute(tile, pin):
        x, y, orient = tiles[tile]
        layer, px, py = lef_pins[pin]
        if orient in ("N", "FN"):
            return layer, x / units + (px if orient == "N" else width - px), y / units + py
        if orient in ("S", "FS"):
            return layer, x / units + (width - px if orient == "S" else px), y / units + height - py
        raise PinError(f"{tile} is turned {orient}")

    boundaries = []
    pairs = pin_pairs({name: None for name in lef_pins})
    for upstream, downstream in zip(order, order[1:]):
        problems = []
        largest = 0.0
        for west, east in pairs:
            east_layer, east_x, east_y = absolute(upstream, east)
            west_layer, west_x, west_y = absolute(downstream, west)
            net = nets.get((upstream, east))
            if net is None or net != nets.get((downstream, west)):
                problems.append(f"{upstream}/{east} and {downstream}/{west} are on different nets")
            if east_layer != west_layer:
                problems.append(f"{upstream}/{east} on {east_layer}, {downstream}/{west} on {west_layer}")
            if abs(east_y - west_y) > 0.0005:
                problems.append(f"{upstream}/{east} at y = {east_y:.3f} um, {downstream}/{west} at {west_y:.3f} um")
            largest = max(largest, abs(east_y - west_y))
        gap = (tiles[downstream][0] - tiles[upstream][0]) / units - width
        boundaries.append((upstream, downstream, len(pairs), gap, largest, problems))
    return order, boundaries


# Commit of the checkout, marked when the tree differs from it
def checkout_commit():
    try:
        result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return result.stdout.strip()


# Write time and checksum of each file read, which name the run that made them
def source_rows(paths):
    rows = []
    for path in paths:
        with open(path, "rb") as handle:
            checksum = hashlib.sha256(handle.read()).hexdigest()[:16]
        written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        rows.append([f"``{path}``", written.strftime("%Y-%m-%d %H:%M:%S"), f"``{checksum}``"])
    return rows


def write_document(path, tile_def, top_def, tile_lef, rows, die, boundaries):
    mismatches = sum(1 for row in rows if row[6])
    header = ["West pin", "East pin", "Layer", "West offset (um)", "East offset (um)", "Mismatch"]
    body = [[west, east, west_layer if west_layer == east_layer else f"{west_layer} / {east_layer}",
             f"{west_y:.3f}", f"{east_y:.3f}", ", ".join(problems) or "none"]
            for west, east, west_layer, east_layer, west_y, east_y, problems in rows]
    lines = ["Tile pin offsets", "================", "",
             "Each east pin of ``collide_tile`` must leave the tile at the same offset from the south edge,",
             "and on the same layer, as its west partner, so that the tile-to-tile wires run straight.",
             "The offsets are those of the pin centres in the final DEF.", "",
             "This page is generated by ``scripts/pin_offsets.py`` through ``make pin-offsets``; do not edit it",
             f"by hand. It was written in a checkout at commit ``{checkout_commit()}`` from the run whose final",
             "files are listed below, with their write times and checksums.", ""]
    lines += simple_table(["File", "Written (UTC)", "SHA-256, first 16"], source_rows([tile_def, top_def, tile_lef]))
    lines += ["", "Summary", "-------", ""]
    summary = [["Tile die", f"{die[0]:.3f} x {die[1]:.3f} um"],
               ["Pin pairs", f"{len(rows)}"],
               ["Pairs that differ", f"{mismatches}"]]
    lines += simple_table(["Item", "Value"], summary)
    lines += ["", "Tiles in the top", "----------------", "",
              "Each row is the boundary between two neighbouring tiles of the top, in cascade order. A pair",
              "differs where the two pins are not on one net, on one layer or at one height.", ""]
    lines += simple_table(["Upstream tile", "Downstream tile", "Pairs", "Channel (um)", "Largest step (um)", "Pairs that differ"],
                          [[up, down, f"{count}", f"{gap:.3f}", f"{largest:.3f}", f"{len(problems)}"]
                           for up, down, count, gap, largest, problems in boundaries])
    lines += ["", "Pairs", "-----", ""]
    lines += simple_table(header, body)
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".partial", path)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    form = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, form(header), rule] + [form(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Compare the tile's east pins with their west partners.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--cell", default="collide_tile")
    parser.add_argument("--output", required=True)
    parser.add_argument("--key", default="pin_offsets")
    arguments = parser.parse_args()

    misses = []
    try:
        print(f"Reading the tile's pins from {arguments.tile_def}", flush=True)
        rows, die = tile_table(arguments.tile_def)
        differing = [row for row in rows if row[6]]
        print(f"  {len(rows)} pin pairs on a {die[0]:.3f} x {die[1]:.3f} um tile, {len(differing)} differ", flush=True)
        for west, east, _, _, west_y, east_y, problems in differing[:10]:
            misses.append(f"{east} against {west}: {', '.join(problems)} ({east_y:.3f} against {west_y:.3f} um)")
        if len(differing) > 10:
            misses.append(f"{len(differing) - 10} more pairs differ")
        if len(rows) != 417:
            misses.append(f"{len(rows)} pin pairs, the interface has 417")

        # Compare the abstract's pins with the tile's layout
        print(f"Comparing the abstract {arguments.tile_lef} with the tile's layout", flush=True)
        width, height, lef_pins = lef_macro(arguments.tile_lef, arguments.cell)
        if abs(width - die[0]) > 0.0005 or abs(height - die[1]) > 0.0005:
            misses.append(f"abstract is {width:.3f} x {height:.3f} um, the tile {die[0]:.3f} x {die[1]:.3f} um")
        stale = []
        for west, east, west_layer, east_layer, west_y, east_y, _ in rows:
            for pin, layer, y in ((west, west_layer, west_y), (east, east_layer, east_y)):
                if pin not in lef_pins:
                    stale.append(f"{pin} is missing")
                elif lef_pins[pin][0] != layer or abs(lef_pins[pin][2] - y) > 0.0005:
                    stale.append(f"{pin} on {lef_pins[pin][0]} at {lef_pins[pin][2]:.3f} um, "
                                 f"the layout has {layer} at {y:.3f} um")
        print(f"  {2 * len(rows) - len(stale)} of {2 * len(rows)} pins agree", flush=True)
        misses.extend(f"abstract pin {line}" for line in stale[:5])
        if len(stale) > 5:
            misses.append(f"{len(stale) - 5} more abstract pins differ from the layout")

        print(f"Reading the tiles' placement and nets from {arguments.top_def}", flush=True)
        order, boundaries = top_boundaries(arguments.top_def, arguments.tile_lef, arguments.cell)
        print(f"  {len(order)} tiles in cascade order: {' '.join(order)}", flush=True)
        for upstream, downstream, count, gap, largest, problems in boundaries:
            print(f"  {upstream} -> {downstream}: {count} pairs, channel {gap:.3f} um, "
                  f"largest step {largest:.3f} um, {len(problems)} differ", flush=True)
            misses.extend(problems[:5])
            if len(problems) > 5:
                misses.append(f"{len(problems) - 5} more pairs differ between {upstream} and {downstream}")

        write_document(arguments.output, arguments.tile_def, arguments.top_def, arguments.tile_lef, rows, die, boundaries)
        print(f"Wrote {arguments.output}", flush=True)
    except (PinError, OSError, KeyError, ValueError) as error:
        misses.append(f"{type(error).__name__}: {error}")

    for miss in misses:
        print(f"  MISS  {miss}")
    if misses:
        print(f"check {arguments.key} miss {len(misses)} misses in the pin offsets")
        return 1
    print(f"check {arguments.key} pass {len(rows)} pin pairs of the tile level, "
          f"{sum(b[2] for b in boundaries)} across {len(boundaries)} tile boundaries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
