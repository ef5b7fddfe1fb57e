# GDS merge

import os
import re
import sys

import pya

definition = os.environ["DEF"]
output = os.environ["GDS"]
lef_files = os.environ["LEF"].split()
cell_gds = os.environ["CELL_GDS"].split()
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

# Read the cells' layouts
library = pya.Layout()
for path in cell_gds:
    library.read(path)
print(f"gds: read {len(cell_gds)} cell libraries, {library.cells()} cells")

# Replace each placed cell's abstract by its layout; vias stay as the DEF gave them
macros = set()
for path in lef_files:
    with open(path) as stream:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()} & macros
missing = []
for name in sorted(placed):
    source = library.cell(name)
    if source is None:
        missing.append(name)
        continue
    target = layout.cell(name)
    target.clear()
    target.copy_tree(source)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    sys.exit(1)

layout.write(output)
print(f"gds: wrote {output} with {len(placed)} kinds of cells")
