"""Draws the placed top from the rectangles that fpe_top.picture.tcl lists.

Usage: python3 flow/fpe_top.picture.py RECTANGLES.tsv OUTPUT.png
"""

import sys

import klayout.db as db
import klayout.lay as lay

# kind, fill colour, frame colour, drawing order
STYLES = [
    ("die", 0xFFFFFF, 0x000000),
    ("shard", 0xD8D8D8, 0x606060),
    ("keep_out", 0xFF9999, 0xCC0000),
    ("logic", 0xB0B0B0, 0xB0B0B0),
    ("buffer", 0x8FBC8F, 0x8FBC8F),
    ("register", 0x707070, 0x707070),
    ("lane", 0x1F77B4, 0x1F77B4),
    ("arbiter", 0x9467BD, 0x9467BD),
    ("verdict", 0xFF7F0E, 0xFF7F0E),
    ("telemetry", 0x2CA02C, 0x2CA02C),
    ("pin", 0xD62728, 0xD62728),
]


def main(rectangles, output):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fpe_top")
    layers = {kind: layout.layer(number + 1, 0) for number, (kind, _, _) in enumerate(STYLES)}
    with open(rectangles) as handle:
        for line in handle:
            kind, *corners = line.split("\t")
            x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
            if kind == "pin":
                # pins are a fraction of a micron: draw each as a 2 um mark
                x0, y0, x1, y1 = x0 - 1000, y0 - 1000, x1 + 1000, y1 + 1000
            top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, fill, frame) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(output, 1200, 620)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
