import sys

import klayout.db as db
import klayout.lay as lay

definition, image, kind = sys.argv[1], sys.argv[2], sys.argv[3]
routed = kind == "routed"
lefs = sys.argv[4:]

# GDS picture: Metal3, Metal4 and Metal5 by their GDS layers, partitions and SRAMs drawn from their own GDS
if kind == "gds":
    view = lay.LayoutView()
    view.load_layout(definition, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.visible = (properties.source_layer, properties.source_datatype) in {(30, 0), (50, 0), (67, 0)}
        view.set_layer_properties(layers, properties)
        layers.next()
    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    view.save_image(image, 900, int(900 * box.height() / box.width()))
    sys.exit(0)

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")

# placement picture: cells by their Metal2, macros by their outline and Metal4, and the TopMetal1 straps
# routed picture: the routing layers above the cells, without the fill cells that cover every row
shown = ("OUTLINE", "Metal2 ", "Metal4 ", "TopMetal1 ")
if routed:
    shown = ("Metal3 ", "Metal4 ", "Metal5 ")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = any(str(properties.source).startswith(word) for word in shown)
    view.set_layer_properties(layers, properties)
    layers.next()

box = view.active_cellview().cell.dbbox()
width = 900
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, width, height)
