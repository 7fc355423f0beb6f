import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# one layer for each kind of cell
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("excerpt")
kinds = {"cell": 1, "mux": 2, "spare": 3}
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
with open(boxes) as stream:
    for line in stream:
        kind, left, bottom, right, top_edge = line.split()
        box = db.DBox(float(left), float(bottom), float(right), float(top_edge))
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {"cell": 0xc8c8c8, "mux": 0x3060c0, "spare": 0xd04020}
for kind, number in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = 0x404040
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
view.save_image(image, 900, int(900 * box.height() / box.width()))
