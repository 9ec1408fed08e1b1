"""Draws a routed DEF as a PNG: the die, the SRAMs and the wires of M2 to M6."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")
] + [os.path.join(kit, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()

# outlines of the die and the SRAMs on a layer of their own
outline = layout.layer(300, 0)
top.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        top.shapes(outline).insert(instance.bbox())

# GDS numbers of the kit's layer map, lower layers drawn first
layers = [
    ("300/0", "#000000", "#ffffff", 0),
    ("20/0", "#1f77b4", "#1f77b4", 0),
    ("30/0", "#2ca02c", "#2ca02c", 0),
    ("40/0", "#d62728", "#d62728", 0),
    ("50/0", "#9467bd", "#9467bd", 0),
    ("60/0", "#ff7f0e", "#ff7f0e", 0),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for source, frame, fill, pattern in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 1 if source == "300/0" else pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
# the top cell and one level below: wires and their vias
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 1000, 900)
