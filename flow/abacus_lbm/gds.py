# Abacus-LBM top GDS merge

import os
import re
import sys

import pya

definition = os.environ["DEF"]
output = os.environ["GDS"]
lef_files = os.environ["LEF"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ["BLOCK_GDS"].split()
empty_cells = os.environ.get("EMPTY_CELLS", "").split()
technology = os.environ["TECHNOLOGY"]

# Read the DEF with the platform's layer map; name the LEF files in full, since
# the technology file finds its own relative to the DEF and loses the vias otherwise
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"gds: read {definition}, top cell {top.name}, {layout.cells()} cells")

# Read the standard cells' layouts
library = pya.Layout()
for path in cell_gds:
    library.read(path)
print(f"gds: read {len(cell_gds)} cell libraries, {library.cells()} cells")

# Replace each placed standard cell's abstract by its layout
macros = set()
for path in lef_files:
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros
standard = {name for name in placed if library.cell(name) is not None}
for name in sorted(standard):
    target = layout.cell(name)
    target.clear()
    target.copy_tree(library.cell(name))


def layer_in(source_layout, index):
    """The layer of this layout that matches a layer of another."""
    return layout.layer(source_layout.get_info(index))


def standard_cell(name):
    """This layout's copy of a standard cell, from the kit's layout."""
    cell = layout.cell(name)
    if cell is None:
        cell = layout.create_cell(name)
        cell.copy_tree(library.cell(name))
    return cell


# Replace each hardened block's abstract by its layout. Its standard cells are
# the kit's, so its instances point at this layout's copies; its own cells,
# such as vias, come over under new names.
blocks = set()
for path in block_gds:
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None or block.name not in placed:
        print(f"gds: {block.name} from {path} is not placed in {top.name}")
        sys.exit(1)
    target.clear()
    for index in source.layer_indexes():
        target.shapes(layer_in(source, index)).insert(block.shapes(index))
    copies = {}
    for instance in block.each_inst():
        child = source.cell(instance.cell_index)
        if library.cell(child.name) is not None:
            cell = standard_cell(child.name)
        else:
            if child.name not in copies:
                cell = layout.create_cell(f"{block.name}_{child.name}")
                cell.copy_tree(child)
                copies[child.name] = cell
            cell = copies[child.name]
        array = instance.cell_inst.dup()
        array.cell_index = cell.cell_index()
        target.insert(array)
    blocks.add(block.name)
    print(f"gds: {block.name} from {path}, {len(copies)} cells of its own")

# Cells without a layout stay empty, and anything else missing stops the merge
for name in sorted(placed & set(empty_cells)):
    layout.cell(name).clear()
    print(f"gds: {name} has no layout and stays an empty cell")
missing = sorted(placed - standard - blocks - set(empty_cells))
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

layout.write(output)
print(f"gds: wrote {output} with {len(placed)} kinds of cells")
