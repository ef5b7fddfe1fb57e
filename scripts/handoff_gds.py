# Hand-off GDS read back

import os
import re
import sys

import pya

level = os.environ["HANDOFF_LEVEL"]
views = os.environ["HANDOFF_VIEWS"]
block = os.environ.get("HANDOFF_BLOCK", "")
misses = 0


def verdict(name, passed, text):
    global misses
    print(f"check {name} {'pass' if passed else 'miss'} {text}", flush=True)
    if not passed:
        misses += 1


# Shapes on each layer and instances of each cell, over the cell's hierarchy
def signature(cell):
    layout = cell.layout()
    result = {}
    for index in cell.called_cells() + [cell.cell_index()]:
        child = layout.cell(index)
        counts = {}
        for layer in layout.layer_indexes():
            count = child.shapes(layer).size()
            if count:
                info = layout.get_info(layer)
                counts[f"{info.layer}/{info.datatype}"] = count
        counts["instances"] = child.child_instances()
        result[child.name] = counts
    return result


# Read the layout and find its top cell
layout = pya.Layout()
layout.read(f"{views}/{level}.gds")
tops = [cell.name for cell in layout.top_cells()]
print(f"readback: {level}.gds, {layout.cells()} cells, top cells {', '.join(tops)}, {layout.dbu} um a unit", flush=True)
if tops != [level]:
    verdict(f"handoff_{level}_gds_top", False, f"top cells {tops}, expected only {level}")
    sys.exit(1)
top = layout.top_cell()

# Compare the layout's extent with the abstract's outline
with open(f"{views}/{level}.lef") as handle:
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M)
width, height = float(size.group(1)), float(size.group(2))
box = top.dbbox()
beyond = max(0.0, -box.left, -box.bottom, box.right - width, box.top - height)
verdict(f"handoff_{level}_gds_outline", beyond < 0.0005,
        f"shapes from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um against an outline of "
        f"{width:.3f} x {height:.3f} um, {beyond * 1000:.0f} nm beyond it at most")

# Count the placed blocks and macros, and the cells that hold no shapes
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
empty = sorted(name for name in placed if layout.cell(name).is_empty())
blocks = {name: count for name, count in placed.items() if not re.match(r"VIA_|.*_ASAP7_75t_", name)}
print(f"readback: {sum(placed.values())} instances of {len(placed)} cells in {level}; "
      f"blocks {', '.join(f'{name} x {count}' for name, count in sorted(blocks.items())) or 'none'}", flush=True)
print(f"readback: {len(empty)} placed cells hold no shapes ({', '.join(empty) or 'none'})", flush=True)

# The block inside the top must be the block's own layout
if block:
    inner = layout.cell(block)
    own = pya.Layout()
    own.read(f"{os.path.dirname(views)}/{block}/{block}.gds")
    inner_cells = signature(inner) if inner is not None else {}
    own_cells = signature(own.cell(block)) if own.cell(block) is not None else {}

    # The merge renames the block's vias apart from the top's, so compare the
    # cells by their contents alone
    contents = lambda cells: sorted(repr(sorted(counts.items())) for counts in cells.values())
    differing = len(set(contents(inner_cells)) ^ set(contents(own_cells)))
    verdict(f"handoff_{level}_gds_{block}", bool(inner_cells) and contents(inner_cells) == contents(own_cells),
            f"{block} inside {level}.gds against {block}.gds: {len(inner_cells)} and {len(own_cells)} cells "
            f"in the hierarchy, {differing} contents differ")

print(f"readback: {level}.gds, {misses} misses", flush=True)
sys.exit(1 if misses else 0)
