import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (99/0)"
options.lefdef_config.instance_property_name = "NAME"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-font", "1")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# macros outlined and named, from the placed instances
macro_layer = layout.layer(db.LayerInfo(200, 0, "MACRO"))
macros = 0
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("fake"):
        continue
    box = instance.bbox()
    top.shapes(macro_layer).insert(box)
    label = str(instance.property("NAME") or name)
    label = label.split(".")[-2] if label.count(".") >= 2 else label
    top.shapes(macro_layer).insert(db.Text(label, db.Trans(box.center())))
    macros += 1
if macros == 0:
    sys.exit("layout_picture: no macro found in the layout")

# bump pads of the sign-off feed points, 16 um squares
bumps = subprocess.run(["tclsh", "scripts/bump_sources.tcl",
                        str(layout.top_cell().bbox().width() * layout.dbu),
                        str(layout.top_cell().bbox().height() * layout.dbu)],
                       capture_output=True, text=True, check=True).stdout
bump_layers = {"VDD": layout.layer(db.LayerInfo(201, 0, "BUMP_VDD")),
               "VSS": layout.layer(db.LayerInfo(202, 0, "BUMP_VSS"))}
count = 0
for line in bumps.splitlines():
    if not line.startswith("# bump "):
        continue
    _, _, net, x, y = line.split()
    x, y = float(x), float(y)
    box = db.DBox(x - 8, y - 8, x + 8, y + 8)
    top.shapes(bump_layers[net]).insert(box.to_itype(layout.dbu))
    top.shapes(bump_layers[net]).insert(db.Text(net, db.Trans(db.DPoint(x, y).to_itype(layout.dbu))))
    count += 1
if count == 0:
    sys.exit("layout_picture: no bump point")

view.add_missing_layers()
view.max_hier()
view.zoom_fit()

# placed cells and macros as outlines, the M9 mesh as a light trace
styles = {
    "OUTLINE": ("#9db8d9", 1, 1),
    "M9": ("#e0c89a", 1, 1),
    "MACRO": ("#202020", 0, 2),
    "BUMP_VDD": ("#d03030", 1, 2),
    "BUMP_VSS": ("#3050c0", 1, 2),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].split(" ")[0]
    style = next((value for key, value in styles.items() if name == key or name.startswith(key + " ")
                  or properties.name == key), None)
    if style is None:
        for key, value in styles.items():
            if key in properties.source:
                style = value
    properties.visible = style is not None
    if style:
        color, dither, width = style
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = dither
        properties.width = width
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(picture, 900, 650)

if not os.path.getsize(picture):
    sys.exit("layout_picture: empty picture")
