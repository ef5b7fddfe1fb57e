#!/usr/bin/env python3
# Design targets of the final layouts

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import pin_offsets  # noqa: E402

FLOP = re.compile(r"^(SDFH|SDFL|DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
SPARE = re.compile(r"^spare_\d+_")
SLVT = re.compile(r"_ASAP7_75t_SL$")
BUS_IN = "result_bus_in"
BUS_OUT = "result_bus_out"


class TargetError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^(?:MACRO|SITE) (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Read die, rows and components
def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = pin_offsets.def_units(text)
    die = tuple(value / units for value in pin_offsets.die_area(text))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        rows.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                     int(match.group(4)), int(match.group(5)), int(match.group(6)) / units, int(match.group(7)) / units))
    if not rows:
        raise TargetError(f"{path} has no rows")
    count, body = pin_offsets.section(text, "COMPONENTS")
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", body, re.M):
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""), "cell": match.group(2),
            "x": int(place.group(1)) / units if place else None, "y": int(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(int(value) / units for value in halo.groups()) if halo else (0, 0, 0, 0)})
    if len(components) != count:
        raise TargetError(f"{path} announces {count} components, {len(components)} read")
    return die, rows, components


# Measure a union of rectangles
def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def block_box(component, sizes):
    width, height = sizes[component["cell"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom, right, top = component["halo"]
    return (component["x"] - left, component["y"] - bottom, component["x"] + width + right, component["y"] + height + top)


def cell_area(components, sizes):
    missing = sorted({c["cell"] for c in components if c["cell"] not in sizes})
    if missing:
        raise TargetError(f"no size for {', '.join(missing[:5])}")
    return sum(sizes[c["cell"]][0] * sizes[c["cell"]][1] for c in components)


def is_spare(component):
    return SPARE.match(component["name"]) is not None


# Measure the tile's utilization, without and with the spare cells
def tile_utilization(path, sizes):
    _, rows, components = read_layout(path)
    area = sum(count * step * sizes[site][1] for site, _, _, count, _, step, _ in rows)
    logic = [c for c in components if not netlist.is_physical_only(c["cell"])]
    cells = cell_area([c for c in logic if not is_spare(c)], sizes)
    spares = cell_area([c for c in logic if is_spare(c)], sizes)
    return cells / area, cells, area, {"spare_area": spares, "with_spares": (cells + spares) / area}


# Measure the top's utilization
def top_utilization(path, sizes):
    die, _, components = read_layout(path)
    blocks = [c for c in components if c["cell"] == "collide_tile" or c["cell"].startswith("fakeregfile")]
    tiles = sorted((c for c in blocks if c["cell"] == "collide_tile"), key=lambda c: c["x"])
    if not tiles:
        raise TargetError(f"{path} places no tile")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    taken = union_area([block_box(c, sizes) for c in blocks])
    own = [c for c in components if c not in blocks and not netlist.is_physical_only(c["cell"])]
    spares = [c for c in own if is_spare(c)]
    own = [c for c in own if not is_spare(c)]
    cells = cell_area(own, sizes)
    spare_area = cell_area(spares, sizes)
    gaps = [right["x"] - (left["x"] + sizes["collide_tile"][0]) for left, right in zip(tiles, tiles[1:])]
    detail = {"cells": len(own), "tiles": len(tiles), "macros": len(blocks) - len(tiles), "taken": taken,
              "die": die_area, "gaps": gaps, "spares": len(spares), "spare_area": spare_area,
              "with_spares": (cells + spare_area) / (die_area - taken)}
    return cells / (die_area - taken), cells, die_area - taken, detail


def slvt_share(path, top):
    modules = netlist.read_netlist(path)
    if top not in modules:
        raise TargetError(f"{path} has no module {top}")
    instances = modules[top].instances
    cells = [instance.cell for instance in instances if instance.cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))
             and not SPARE.match(instance.name.lstrip("\\"))]
    logic = [cell for cell in cells if not netlist.is_physical_only(cell)]
    if not logic:
        raise TargetError(f"{path} has no kit cells")
    fast = sum(1 for cell in logic if SLVT.search(cell))
    fast_all = sum(1 for cell in cells if SLVT.search(cell))
    tiles = sum(1 for instance in instances if instance.cell == "collide_tile")
    return fast, len(logic), fast_all, len(cells), tiles


# Count registers along the bus
def bus_latency(module, connectivity, blocks):
    reached = {}
    for bit in module.port_bits("input"):
        if not bit.startswith(BUS_IN + "["):
            continue
        outputs = {}
        stack = [(connectivity.net_of(bit), 0)]
        seen = set()
        while stack:
            net, registers = stack.pop()
            if (net, registers) in seen:
                continue
            seen.add((net, registers))
            if registers > 64:
                raise TargetError(f"{bit} runs through more than 64 registers")
            for port in connectivity.output_ports.get(net, []):
                outputs.setdefault(port, set()).add(registers)
            for instance, pin in connectivity.loads.get(net, []):
                cell = instance.cell
                if instance.cell in blocks:
                    for out, latency in blocks[cell].get(pin, {}).items():
                        next_net = connectivity.pin_net.get((instance.name, out))
                        for count in latency:
                            stack.append((next_net, registers + count))
                    continue
                if FLOP.match(cell):
                    if pin == "D":
                        for _, output in connectivity.outputs_of(instance):
                            stack.append((output, registers + 1))
                    continue
                if LATCH.match(cell):
                    outputs.setdefault(f"latch {instance.name}", set()).add(registers)
                    continue
                for _, output in connectivity.outputs_of(instance):
                    stack.append((output, registers))
        reached[bit] = outputs
    return reached


def main():
    parser = argparse.ArgumentParser(description="Check the design targets on the final layouts.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-placed-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-placed-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of cells, macros and tiles")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of a macro of the top")
    parser.add_argument("--slvt-limit", type=float, default=0.28)
    parser.add_argument("--tile-utilization", type=float, default=0.58)
    parser.add_argument("--top-utilization", type=float, default=0.52)
    parser.add_argument("--top-utilization-key", default="top_utilization",
                        help="key of the top's utilization in its verdict line")
    parser.add_argument("--channel-limit", type=float, default=10.0)
    parser.add_argument("--latency-limit", type=int, default=11)
    arguments = parser.parse_args()

    results = []

    def verdict(key, passed, text):
        results.append((key, passed, text))
        print(f"check {key} {'pass' if passed else 'miss'} {text}", flush=True)

    def failed(key, error):
        verdict(key, False, f"could not be measured: {error}")

    directions = {}
    sizes = {}
    try:
        directions = netlist.liberty_pins(netlist.kit_liberty(arguments.liberty) + arguments.macro_liberty)
        sizes = lef_sizes(arguments.lef)
    except (OSError, netlist.NetlistError) as error:
        print(f"  MISS  views: {error}", flush=True)

    # Count SLVT among the logic cells of each level and of the whole design
    print("Threshold mix of the final netlists", flush=True)
    counts = {}
    for key, path, top in (("tile_slvt", arguments.tile_netlist, "collide_tile"),
                           ("top_slvt", arguments.top_netlist, "abacus_lbm")):
        try:
            fast, cells, fast_all, cells_all, tiles = slvt_share(path, top)
            counts[top] = (fast, cells, tiles)
            print(f"  {top}: {fast_all} of {cells_all} cells SLVT with fill, decap and taps "
                  f"({100 * fast_all / cells_all:.1f}%)", flush=True)
            verdict(key, fast / cells <= arguments.slvt_limit,
                    f"{100 * fast / cells:.1f}% SLVT, {fast} of {cells} logic cells of {top}, "
                    f"at most {100 * arguments.slvt_limit:.0f}%")
        except (TargetError, netlist.NetlistError, OSError) as error:
            failed(key, error)
    if len(counts) == 2 and counts["abacus_lbm"][2]:
        tiles = counts["abacus_lbm"][2]
        fast = counts["abacus_lbm"][0] + tiles * counts["collide_tile"][0]
        cells = counts["abacus_lbm"][1] + tiles * counts["collide_tile"][1]
        verdict("design_slvt", fast / cells <= arguments.slvt_limit,
                f"{100 * fast / cells:.1f}% SLVT, {fast} of {cells} logic cells of the top with its {tiles} tiles, "
                f"at most {100 * arguments.slvt_limit:.0f}%")
    else:
        failed("design_slvt", "the top's netlist, its tiles or the tile's netlist could not be counted")

    # Judge utilization on the final layouts and show the placed figure beside it.
    # The target is the density that the outline was sized for, so it is a floor: the
    # clock tree and hold repair may raise the figure, but a sparser block wastes area.
    print("Tile outline", flush=True)
    try:
        die, _, _ = read_layout(arguments.tile_def)
        width, height = die[2] - die[0], die[3] - die[1]
        verdict("tile_square", abs(width - height) < 0.0005, f"die {width:.3f} x {height:.3f} um")
        share, cell_area, area, _ = tile_utilization(arguments.tile_placed_def, sizes)
        print(f"  placed tile: {100 * share:.1f}%, {cell_area:.0f} um2 of cells in {area:.0f} um2 of rows", flush=True)
        share, cell_area, area, detail = tile_utilization(arguments.tile_def, sizes)
        verdict("tile_utilization", share >= arguments.tile_utilization,
                f"{100 * share:.1f}% final without spares ({100 * detail['with_spares']:.1f}% with "
                f"{detail['spare_area']:.0f} um2 of spares), {cell_area:.0f} um2 of cells in {area:.0f} um2 of rows, "
                f"at least {100 * arguments.tile_utilization:.0f}%")
    except (TargetError, OSError, KeyError) as error:
        if not any(key == "tile_square" for key, _, _ in results):
            failed("tile_square", error)
        failed("tile_utilization", error)

    # Measure the top's free area, utilization and channels
    print("Top outline", flush=True)
    try:
        share, cell_area, free, detail = top_utilization(arguments.top_placed_def, sizes)
        print(f"  placed top: {100 * share:.1f}%, {cell_area:.0f} um2 of the top's {detail['cells']} cells in "
              f"{free:.0f} um2 of free area", flush=True)
        share, cell_area, free, detail = top_utilization(arguments.top_def, sizes)
        print(f"  {detail['tiles']} tiles and {detail['macros']} macros with halos take {detail['taken']:.0f} of "
              f"{detail['die']:.0f} um2", flush=True)
        gaps = detail["gaps"]
        verdict("channels", bool(gaps) and min(gaps) > 0 and max(gaps) <= arguments.channel_limit,
                f"{len(gaps)} channels of {min(gaps):.3f} to {max(gaps):.3f} um between {detail['tiles']} tiles, "
                f"at most {arguments.channel_limit:g} um")
        verdict(arguments.top_utilization_key, share >= arguments.top_utilization,
                f"{100 * share:.1f}% final without spares ({100 * detail['with_spares']:.1f}% with "
                f"{detail['spares']} spare cells), {cell_area:.0f} um2 of the top's {detail['cells']} cells in "
                f"{free:.0f} um2 of free area, at least {100 * arguments.top_utilization:.0f}%")
    except (TargetError, OSError, KeyError, ValueError) as error:
        if not any(key == "channels" for key, _, _ in results):
            failed("channels", error)
        failed(arguments.top_utilization_key, error)

    # Count registers from result_bus_in to result_bus_out
    print("Bus latency", flush=True)
    try:
        tile = netlist.read_netlist(arguments.tile_netlist)["collide_tile"]
        tile_connectivity = netlist.Connectivity(tile, directions)
        tile_reached = bus_latency(tile, tile_connectivity, {})
        tile_map = {}
        for bit, outputs in tile_reached.items():
            tile_map[bit] = {out: counts for out, counts in outputs.items() if not out.startswith("latch")}
        tile_counts = {count for outputs in tile_map.values() for counts in outputs.values() for count in counts}
        print(f"  collide_tile: {len(tile_map)} bus bits through {sorted(tile_counts)} registers", flush=True)
        directions["collide_tile"] = {port: entry[0] for port, entry in tile.ports.items()}

        top = netlist.read_netlist(arguments.top_netlist)["abacus_lbm"]
        top_connectivity = netlist.Connectivity(top, directions)
        # Refuse cells whose pins are unknown, since the walk would stop at them unseen
        for name, connectivity in (("collide_tile", tile_connectivity), ("abacus_lbm", top_connectivity)):
            unknown = sorted(cell for cell in connectivity.unknown_cells if not netlist.is_physical_only(cell))
            if unknown:
                raise TargetError(f"{name} has cells without pin directions: {', '.join(unknown[:5])}")
        reached = bus_latency(top, top_connectivity, {"collide_tile": tile_map})
        wrong = []
        latencies = set()
        for bit, outputs in reached.items():
            partner = bit.replace(BUS_IN, BUS_OUT)
            if set(outputs) != {partner} or len(outputs[partner]) != 1:
                wrong.append(f"{bit} reaches {', '.join(f'{out} after {sorted(counts)}' for out, counts in outputs.items()) or 'nothing'}")
                continue
            latencies |= outputs[partner]
        # Check that the bus enters on the west edge and leaves on the east edge
        with open(arguments.top_def) as handle:
            text = handle.read()
        x0, _, x1, _ = pin_offsets.die_area(text)
        pins = pin_offsets.def_pins(text)
        for bit in reached:
            partner = bit.replace(BUS_IN, BUS_OUT)
            if bit not in pins or pins[bit][3] != x0:
                wrong.append(f"{bit} is not on the west edge")
            if partner not in pins or pins[partner][4] != x1:
                wrong.append(f"{partner} is not on the east edge")
        for line in wrong[:5]:
            print(f"  MISS  {line}")
        if len(reached) != 265 or wrong or not latencies:
            verdict("bus_latency", False, f"{len(wrong)} faults on {len(reached)} bus bits, which must each reach "
                    f"their own output once, from the west edge to the east edge")
        else:
            verdict("bus_latency", max(latencies) <= arguments.latency_limit,
                    f"{min(latencies)} to {max(latencies)} registers from the west {BUS_IN} to the east {BUS_OUT} on {len(reached)} bits, "
                    f"at most {arguments.latency_limit}")
    except (TargetError, netlist.NetlistError, pin_offsets.PinError, OSError, KeyError) as error:
        failed("bus_latency", error)

    misses = [key for key, passed, _ in results if not passed]
    print(f"{len(results) - len(misses)} targets met, {len(misses)} missed{': ' + ', '.join(misses) if misses else ''}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
