import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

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

# placement picture: cell outlines, macro obstructions and the supply straps
shown = ("OUTLINE", "PLACEMENT_BLK", "Metal4", "Metal5", "TopMetal1")
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name or properties.name or properties.source
    properties.visible = any(word in str(properties.source) for word in shown)
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
box = view.box()
width = 800
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
