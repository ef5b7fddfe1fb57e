#!/usr/bin/env python3
"""Abacus-LBM power estimate and M8/M9 mesh sizing."""

import argparse
import os
import sys

# Pin the solver's threads, so that runs repeat and share the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np  # noqa: E402


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            key, value = line.split()
            figures[key] = value
    for key in ("cells", "logic_mw", "tree_mw"):
        if key not in figures:
            sys.exit(f"{path}: no {key}")
    return figures


def straps(start, pitch, length):
    positions = []
    position = start
    while position < length:
        positions.append(position)
        position += pitch
    return np.array(positions)


def pads(rail, pitch, width, height, size):
    """Bump centres of one rail. Both rails share the rows, which stand a pitch
    apart, and alternate along them at half the pitch; the pattern is centred on
    the die, so that each rail has a bump near one end of every row."""
    columns = int((width - size) // (pitch / 2)) + 1
    rows = int((height - size) // pitch) + 1
    x0 = (width - (columns - 1) * pitch / 2) / 2
    y0 = (height - (rows - 1) * pitch) / 2
    return [(x0 + column * pitch / 2, y0 + row * pitch)
            for row in range(rows) for column in range(rail, columns, 2)]


def mesh_drop(args, current_density, width_um, pitch, offset, rail):
    """Worst static drop in volts on one rail of the mesh, and its feed points."""
    xs = straps(offset, pitch, args.width)
    ys = straps(offset, pitch, args.height)
    count = len(xs) * len(ys)
    index = np.arange(count).reshape(len(ys), len(xs))
    g_x = width_um / (args.sheet_m8 * pitch)
    g_y = width_um / (args.sheet_m9 * pitch)
    conductance = np.zeros((count, count))
    for row in range(len(ys)):
        for column in range(len(xs)):
            here = index[row, column]
            for other, g in ((index[row, column + 1], g_x) if column + 1 < len(xs) else (None, 0),
                             (index[row + 1, column], g_y) if row + 1 < len(ys) else (None, 0)):
                if other is None:
                    continue
                conductance[here, here] += g
                conductance[other, other] += g
                conductance[here, other] -= g
                conductance[other, here] -= g
    sink = np.full(count, current_density * pitch * pitch)
    fed = set()
    points = []
    for cx, cy in pads(rail, args.feed_pitch, args.width, args.height, args.pad):
        # Centre each bump on a crossing of its rail's straps
        cx = xs[np.abs(xs - cx).argmin()]
        cy = ys[np.abs(ys - cy).argmin()]
        for row, y in enumerate(ys):
            for column, x in enumerate(xs):
                if abs(x - cx) < args.pad / 2 and abs(y - cy) < args.pad / 2:
                    fed.add(index[row, column])
                    points.append((round(x, 3), round(y, 3)))
    if not fed:
        sys.exit("no feed point lies on the mesh")
    free = np.array(sorted(set(range(count)) - fed))
    drop = np.zeros(count)
    drop[free] = np.linalg.solve(conductance[np.ix_(free, free)], sink[free])
    return drop.max(), points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="power estimate of the tile's netlist")
    parser.add_argument("--top", required=True, help="power estimate of the top's netlist")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--macros", type=int, default=27)
    parser.add_argument("--macro-mw", type=float, default=1.5)
    parser.add_argument("--tile-cells", type=int, default=27000, help="the tile's budget of cells")
    parser.add_argument("--top-cells", type=int, default=17000, help="the top's budget of cells")
    parser.add_argument("--margin", type=float, default=1.25, help="factor on the logic for glitches")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--budget-pct", type=float, default=1.2, help="share of the supply for the mesh")
    parser.add_argument("--sheet-m8", type=float, default=0.4, help="ohm per square")
    parser.add_argument("--sheet-m9", type=float, default=0.4, help="ohm per square")
    parser.add_argument("--feed-pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
    parser.add_argument("--widths", default="0.8 1.2 1.6 2.0", help="M8 and M9 allow 2 um at most")
    parser.add_argument("--pitches", default="10.8 6.4 5.4")
    parser.add_argument("--spacing", type=float, default=1.0,
                        help="least gap between a VDD and a VSS strap; M8 and M9 want 1 um beside straps 1 um wide")
    parser.add_argument("--measured-mw", type=float, help="measured workload power, which replaces the estimate")
    parser.add_argument("--least-metal-pct", type=float, default=0.0, help="least share of each layer for the mesh")
    parser.add_argument("--tcl", required=True, help="mesh settings for the floorplan")
    parser.add_argument("--sources", required=True, help="feed points for sign-off")
    args = parser.parse_args()

    # Each netlist's power a cell, at the larger of its cells and its budget
    tile = read_report(args.tile)
    top = read_report(args.top)
    tile_mw = float(tile["logic_mw"]) + float(tile["tree_mw"])
    top_mw = float(top["logic_mw"]) + float(top["tree_mw"])
    tile_cells = max(int(tile["cells"]), args.tile_cells)
    top_cells = max(int(top["cells"]), args.top_cells)
    tile_scaled = tile_mw * tile_cells / int(tile["cells"])
    top_scaled = top_mw * top_cells / int(top["cells"])
    logic_mw = args.tiles * tile_scaled + top_scaled
    macro_mw = args.macros * args.macro_mw
    total_mw = args.margin * logic_mw + macro_mw
    estimate_mw = total_mw
    if args.measured_mw:
        total_mw = args.measured_mw
    cells = args.tiles * tile_cells + top_cells
    area_mm2 = args.width * args.height * 1e-6
    current_density = total_mw * 1e-3 / args.supply / (args.width * args.height)
    budget = args.budget_pct / 100 * args.supply
    print(f"tile netlist {int(tile['cells'])} cells, {tile_mw:.2f} mW; at {tile_cells} cells {tile_scaled:.2f} mW")
    print(f"top netlist {int(top['cells'])} cells, {top_mw:.2f} mW; at {top_cells} cells {top_scaled:.2f} mW")
    print(f"logic {cells} cells, {logic_mw:.1f} mW, {1e3 * logic_mw / cells:.3f} uW a cell")
    print(f"estimate {args.margin:.2f} x {logic_mw:.1f} mW + {args.macros} x {args.macro_mw} mW = {estimate_mw:.1f} mW")
    if args.measured_mw:
        print(f"measured {args.measured_mw:.1f} mW, which sizes the mesh")
    print(f"die {args.width:.1f} x {args.height:.1f} um, {area_mm2:.4f} mm2, {total_mw / 1e3 / area_mm2:.2f} W/mm2, "
          f"{total_mw / args.supply:.0f} mA")
    print(f"mesh budget {args.budget_pct}% of {args.supply} V = {1e3 * budget:.1f} mV")

    # Lightest mesh that holds the budget on both rails
    choice = None
    print("width_um pitch_um metal_pct vdd_mv vss_mv")
    for pitch in (float(value) for value in args.pitches.split()):
        for width in (float(value) for value in args.widths.split()):
            if pitch / 2 - width < args.spacing:
                continue
            offset = pitch / 4
            vdd, vdd_points = mesh_drop(args, current_density, width, pitch, offset, 0)
            vss, vss_points = mesh_drop(args, current_density, width, pitch, offset + pitch / 2, 1)
            metal = 200 * width / pitch
            print(f"{width:8.2f} {pitch:8.2f} {metal:9.1f} {1e3 * vdd:6.2f} {1e3 * vss:6.2f}")
            if metal < args.least_metal_pct:
                continue
            if max(vdd, vss) <= budget and (choice is None or metal < choice[0]):
                choice = (metal, width, pitch, offset, vdd, vss, vdd_points, vss_points)
    if choice is None:
        sys.exit("no mesh in the list holds the budget")
    metal, width, pitch, offset, vdd, vss, vdd_points, vss_points = choice
    print(f"chosen: straps {width} um at {pitch} um a rail on M8 and M9 ({metal:.0f}% of each layer), "
          f"drop {1e3 * max(vdd, vss):.2f} mV, {len(vdd_points)} VDD and {len(vss_points)} VSS feed points")

    with open(args.tcl, "w") as tcl:
        tcl.write(f"set mesh_width {width}\nset mesh_pitch {pitch}\nset mesh_offset {offset}\n")
        tcl.write(f"set power_estimate_mw {total_mw:.1f}\n")
    with open(args.sources, "w") as sources:
        sources.write("# Feed points on M9 under the bump pads, written by flow/abacus_lbm/mesh_estimate.py\n")
        for net, points in (("VDD", vdd_points), ("VSS", vss_points)):
            listed = ", ".join(f'["M9", {x}, {y}]' for x, y in points)
            sources.write(f"sources.{net} = [{listed}]\n")


if __name__ == "__main__":
    main()
