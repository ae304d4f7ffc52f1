"""Render the boxes that scripts/layout_boxes.tcl dumps into a small PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "block", "macro", "cell"], 1)}

with open(boxes_path) as boxes:
    for line in boxes:
        kind, *values = line.split()
        numbers = [round(float(value) * 1000) for value in values]
        if kind == "die":
            points = [db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])]
            top.shapes(layers[kind]).insert(db.Polygon(points))
        else:
            top.shapes(layers[kind]).insert(db.Box(*numbers))

# cells are drawn as one merged region, so dense areas read as solid
cells = db.Region(top.shapes(layers["cell"]))
top.shapes(layers["cell"]).clear()
top.shapes(layers["cell"]).insert(cells.merged())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

styles = {
    "die": (0x000000, 0xffffff, 1),
    "cell": (0x6a9a5a, 0x9fcf8f, 0),
    "block": (0x404040, 0xe8e8e8, 1),
    "macro": (0x1f4f9f, 0x4f7fcf, 0),
}
for kind in ["die", "block", "cell", "macro"]:
    props = lay.LayerProperties()
    props.source = f"{list(layers).index(kind) + 1}/0"
    props.frame_color, props.fill_color, props.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 640, 640)
