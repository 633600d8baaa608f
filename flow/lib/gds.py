# GDS of a level from its routed DEF

import re
import sys

import pya


def names(text):
    return [item for item in text.split() if item]


print(f"gds: reading {def_file}")
technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = names(lefs)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Empty the cells that the LEFs gave, keeping the vias, so that their layouts come from the GDS files alone
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Read the hardened blocks first, into the emptied cells, and then fill only the cells still empty from
# the kit. Reading the kit on top of a block's own copies of its cells would add every shape twice.
for path in names(blocks):
    print(f"gds: block from {path}")
    layout.read(path)
kit = pya.Layout()
for path in names(cells):
    print(f"gds: cells from {path}")
    kit.read(path)
for cell in layout.each_cell():
    if cell.is_empty() and kit.has_cell(cell.name):
        cell.copy_shapes(kit.cell(cell.name))

# Keep only the design's own tree
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(design).copy_tree(top)

# Cells without a layout are allowed only for the named black boxes
allowed = re.compile(allow_empty) if allow_empty else None
missing = [cell.name for cell in out.each_cell() if cell.is_empty() and not (allowed and allowed.match(cell.name))]
for name in missing:
    print(f"gds: no layout for {name}")
black = [cell.name for cell in out.each_cell() if cell.is_empty() and allowed and allowed.match(cell.name)]
for name in sorted(set(black)):
    print(f"gds: {name} stays a black box")

out.write(out_file)
print(f"gds: wrote {out_file}")
sys.exit(1 if missing else 0)
