import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (99/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# by default cell rails, macro bodies on M4 and the bump straps on M8 and M9
shown = set(os.environ.get("PICTURE_LAYERS", "M2 M4 M8 M9").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].split(" ")[0]
    properties.visible = any(name.startswith(prefix) for prefix in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(picture, 900, 650)

if not os.path.getsize(picture):
    sys.exit("empty picture")
