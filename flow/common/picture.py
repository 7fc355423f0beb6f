import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
routed = sys.argv[3] == "routed"
lefs = sys.argv[4:]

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
