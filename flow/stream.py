"""Streams the routed DEF into GDS with the cells' layouts merged in.

usage: stream.py DEF GDS DESIGN [BLOCK LEF BLOCK_GDS]...

Each hardened block is given by its name, its abstract and its own GDS.
"""

import os
import re
import sys

import klayout.db as db

definition, output, design = sys.argv[1:4]
blocks = sys.argv[4:]
if len(blocks) % 3:
    sys.exit("stream.py: a block needs its name, its LEF and its GDS")
blocks = [tuple(blocks[i:i + 3]) for i in range(0, len(blocks), 3)]
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ("L", "R", "SL")
macros = ("fakeregfile_128x64", "fakeregfile_64x64")

technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
# absolute paths, so that the DEF's own folder does not matter
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours
] + [os.path.join(kit, "lef", name + ".lef") for name in macros] + [os.path.abspath(lef) for _, lef, _ in blocks]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)

# the LEF's abstracts make way for the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

# A block's own GDS holds the kit's cells too. Its copies of them are emptied
# and its other cells (vias) take the block's name as a prefix, so that
# reading it adds only the block's own shapes and nothing twice.
kit_cells = set(c.name for c in layout.each_cell() if c.cell_index() != top.cell_index())
for name, _, gds in blocks:
    if not layout.has_cell(name):
        sys.exit("stream.py: the DEF has no block %s" % name)
    block = db.Layout()
    block.read(gds)
    if not block.has_cell(name):
        sys.exit("stream.py: %s has no cell %s" % (gds, name))
    for cell in block.each_cell():
        if cell.name == name:
            continue
        if (cell.name in kit_cells or cell.name in macros) and not cell.name.startswith("VIA_"):
            cell.clear()
        else:
            cell.name = "%s_%s" % (name, cell.name)
    staged = output + ".%s.gds" % name
    block.write(staged)
    layout.read(staged)
    os.remove(staged)
    print("merged block %s from %s" % (name, gds))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# The fakeregfiles come without a layout. Their cells stay empty, and any
# other empty cell is an error.
errors = 0
for cell in merged.each_cell():
    if cell.name != design and cell.is_empty():
        if re.match(r"fakeregfile_", cell.name):
            print("empty macro %s" % cell.name)
        else:
            print("error: no layout for %s" % cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("error: orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit(1)
merged.write(output)
print("wrote %s with %d cells" % (output, merged.cells()))
