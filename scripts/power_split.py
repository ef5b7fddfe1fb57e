#!/usr/bin/env python3
"""Workload power by level and by cell class"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# Classes by instance name, then by cell, as in scripts/cell_classes.tcl
NAME_RULES = [
    (r"^scan_lockup_", "lockup latches"),
    (r"^(scan_enable_buffer_|scan_enable_port|scan_enable_root|scan_en_tree_)", "scan enable tree"),
    (r"^(input|output|output_buffer)\d+$", "port buffers"),
    (r"^(clkbuf_|clkload|clock_)", "clock tree buffers"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(rebuffer|max_length|load_slew|max_cap|max_fanout|fanout|split|wire)\d+$", "repair buffers"),
]
CELL_RULES = [
    (r"^(FILLER|DECAP|TAPCELL)", "fillers, taps and decaps"),
    (r"^TIE(HI|LO)", "tie cells"),
    (r"^ICG", "clock gates"),
    (r"^(SDF|DFF|DHL|DLL)", "registers"),
]
ORDER = ["registers", "logic", "clock gates", "clock tree buffers", "hold buffers", "repair buffers",
         "port buffers", "scan enable tree", "lockup latches", "tie cells", "fillers, taps and decaps"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def class_of(name, cell):
    for pattern, label in NAME_RULES:
        if re.search(pattern, name):
            return label
    for pattern, label in CELL_RULES:
        if re.search(pattern, cell):
            return label
    if re.match(r"^[A-Z][A-Za-z0-9]*_ASAP7_75t_(L|SL|R)$", cell):
        return "logic"
    return None


def read_level(folder):
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"{path} is missing")
    total = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if total is None:
        fail(f"{report} gives no power_mw")
    classes, blocks, macros = {}, {}, {}
    with table.open() as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        fail(f"{table} has no header with instance, cell and total_w")
    column = rows[0].index("total_w")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            fail(f"{table} line {number} has {len(row)} fields, not {len(rows[0])}")
        name, cell = row[0], row[1]
        try:
            watts = float(row[column])
        except ValueError:
            fail(f"{table} line {number}: no number in total_w")
        if cell == "collide_tile":
            blocks[name] = watts
            continue
        if cell.startswith("fakeregfile"):
            macros[name] = watts
            continue
        label = class_of(name, cell)
        if label is None:
            fail(f"{table} line {number}: {name} ({cell}) falls in no class")
        classes[label] = classes.get(label, 0.0) + watts * 1e3
    return total, classes, blocks, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, type=Path, help="the tile's sign-off folder")
    parser.add_argument("--top", required=True, type=Path, help="the top's sign-off folder")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="power that the specification adds to each macro")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    print(f"Reading {args.tile} and {args.top}")
    tile_total, tile_classes, _, _ = read_level(args.tile)
    top_total, top_classes, blocks, macros = read_level(args.top)
    if not blocks or not macros:
        fail(f"{args.top} lists {len(blocks)} tiles and {len(macros)} macros")
    tile_sum = sum(tile_classes.values())
    if abs(tile_sum - tile_total) > 0.01 * tile_total:
        fail(f"the tile's classes sum to {tile_sum:.2f} mW against its run's {tile_total:.2f} mW")

    macro_liberty = sum(macros.values()) * 1e3
    macro_stated = args.macro_mw * len(macros)
    top_cells = sum(top_classes.values())
    tiles = tile_total * len(blocks)
    parts = top_cells + macro_liberty + macro_stated + tiles
    print(f"Workload power {args.label}".rstrip())
    print(f"  {'tiles':38s} {len(blocks)} x {tile_total:7.2f} = {tiles:8.2f} mW")
    print(f"  {'macros, Liberty at the workload':38s} {macro_liberty:20.2f} mW")
    print(f"  {'macros, stated':38s} {len(macros)} x {args.macro_mw:5.2f}   = {macro_stated:8.2f} mW")
    print(f"  {'top cells':38s} {top_cells:20.2f} mW")
    print(f"  {'sum of parts':38s} {parts:20.2f} mW (run: {top_total:.2f} mW)")
    if abs(parts - top_total) > 0.01 * top_total:
        fail(f"the parts sum to {parts:.2f} mW against the top's {top_total:.2f} mW")

    print(f"  {'class':28s} {'tile mW':>9s} {'top mW':>9s} {'engine mW':>10s}")
    for label in ORDER:
        tile = tile_classes.get(label, 0.0)
        top = top_classes.get(label, 0.0)
        print(f"  {label:28s} {tile:9.2f} {top:9.2f} {tile * len(blocks) + top:10.2f}")
    print(f"  {'logic of both levels':28s} {tile_sum:9.2f} {top_cells:9.2f} {tiles + top_cells:10.2f}")
    print("PASS: every instance of both runs falls in a class and the parts sum to the run's figure")


if __name__ == "__main__":
    main()
