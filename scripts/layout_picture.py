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

view = lay.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "6")
view.set_config("text-font", "0")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# macros outlined and named, from the DEF's components and the LEF sizes
sizes = {}
for lef in lef_files:
    macro = None
    with open(lef) as library:
        for line in library:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
macro_layer = layout.layer(db.LayerInfo(200, 0, "MACRO"))
cell_layer = layout.layer(db.LayerInfo(204, 0, "CELLS"))
macros = 0
cells = 0
with open(def_file) as design:
    text = design.read()
units = float(text.split("UNITS DISTANCE MICRONS", 1)[1].split()[0])
for component in text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0].split(";"):
    fields = component.replace("(", " ").replace(")", " ").split()
    if len(fields) < 3 or fields[2] not in sizes or "PLACED" not in fields and "FIXED" not in fields:
        continue
    if fields[2].startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    status = fields.index("PLACED") if "PLACED" in fields else fields.index("FIXED")
    x, y = float(fields[status + 1]) / units, float(fields[status + 2]) / units
    width, height = sizes[fields[2]]
    if fields[status + 3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if not fields[2].startswith("fake"):
        top.shapes(cell_layer).insert(box.to_itype(layout.dbu))
        cells += 1
        continue
    name = fields[1].replace("\\", "").split(".")
    label = name[-2] if len(name) >= 2 else name[0]
    for long, short in (("u_luma_bank_", "L"), ("u_chroma_bank_", "C"), ("u_queue_ram_", "Q")):
        label = label.replace(long, short)
    top.shapes(macro_layer).insert(box.to_itype(layout.dbu))
    name_text = db.Text(label, db.Trans(box.center().to_itype(layout.dbu)))
    name_text.halign = 1
    name_text.valign = 1
    top.shapes(macro_layer).insert(name_text)
    macros += 1
if macros == 0 or cells == 0:
    sys.exit(f"layout_picture: {macros} macros and {cells} cells found in the layout")

# bump pads of the sign-off feed points, 16 um squares
die = None
units = None
with open(def_file) as design:
    for line in design:
        fields = line.replace("(", " ").replace(")", " ").split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(fields[3])
        if fields[:1] == ["DIEAREA"]:
            die = [float(value) for value in fields[1:5]]
            break
if die is None or units is None:
    sys.exit(f"layout_picture: no DIEAREA in {def_file}")
bumps = subprocess.run(["tclsh", "scripts/bump_sources.tcl",
                        f"{(die[2] - die[0]) / units:.3f}", f"{(die[3] - die[1]) / units:.3f}"],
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

# the M9 straps themselves, without the via cells that would darken them
mesh_layer = layout.layer(db.LayerInfo(203, 0, "MESH"))
m9 = layout.find_layer(db.LayerInfo(90, 0))
if m9 is None:
    m9 = next((index for index in layout.layer_indexes() if layout.get_info(index).name == "M9"), None)
if m9 is None:
    sys.exit("layout_picture: no M9 layer in the layout")
top.shapes(mesh_layer).insert(top.shapes(m9))
if top.shapes(mesh_layer).is_empty():
    sys.exit("layout_picture: no M9 strap in the layout")

# only the macro names and bump nets are written, not the DEF's net labels
for index in layout.layer_indexes():
    if index in (macro_layer, mesh_layer, cell_layer, *bump_layers.values()):
        continue
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        texts = list(shapes.each(db.Shapes.STexts))
        for text in texts:
            shapes.erase(text)

view.add_missing_layers()
view.max_hier()
view.zoom_fit()
print(f"layout_picture: {cells} cells, {macros} macros, {count} bumps, view {view.box()}")

# placed cells as light outlines, the M9 mesh as a light trace, macros and
# bump pads as bold frames
styles = {
    "CELLS": ("#c6d6ea", 0),
    "MESH": ("#ecd9b0", 1),
    "MACRO": ("#000000", 2),
    "BUMP_VDD": ("#d02020", 2),
    "BUMP_VSS": ("#2040c0", 2),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split("@")[0].split(" ")[0]
    style = styles.get(name)
    properties.visible = style is not None
    if style:
        color, width = style
        properties.frame_color = int(color[1:], 16)
        properties.fill_color = int(color[1:], 16)
        properties.dither_pattern = 0 if name == "CELLS" else 1
        properties.width = width
    view.set_layer_properties(layer, properties)
    layer.next()

view.save_image(picture, 640, 470)

if not os.path.getsize(picture):
    sys.exit("layout_picture: empty picture")
