"""Draws a placed DEF as a PNG: standard cells, SRAMs, pins and the die."""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1:3]
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(kit, "lef", name + ".lef") for name in ("fakeregfile_128x64", "fakeregfile_64x64")]
config.produce_cell_outlines = True
config.read_lef_with_def = False

# the reader gives the instances no outline, so take each master's size from its LEF
sizes = {}
for path in config.lef_files[1:]:
    with open(path) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

source = db.Layout()
source.read(definition, options)
top = source.top_cell()

# one layer a kind of object, drawn into a fresh layout
layout = db.Layout()
layout.dbu = source.dbu
picture = layout.create_cell("picture")
kinds = {
    "die": (0, "#000000", "#ffffff"),
    "cell": (1, "#6a8fb5", "#a9c3dd"),
    "tap": (2, "#9a9a9a", "#d0d0d0"),
    "sram": (3, "#b5651d", "#f0b67f"),
    "pin": (4, "#c00000", "#c00000"),
}
layers = {name: layout.layer(number, 0) for name, (number, _, _) in kinds.items()}

picture.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name.startswith("fakeregfile"):
        kind = "sram"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    picture.shapes(layers[kind]).insert(box.transformed(instance.trans))

# pins are the shapes of the top cell itself, on any layer
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    if "PIN" not in (info.name or "").upper() or "LABEL" in (info.name or "").upper():
        continue
    for shape in top.shapes(layer_index).each():
        box = shape.bbox()
        if box.width() > 1000 or box.height() > 1000:
            continue
        box = box.enlarged(db.Vector(150, 150))
        picture.shapes(layers["pin"]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for name, (number, frame, fill) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 900)
