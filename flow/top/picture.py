import os
import sys

import klayout.db as db
import klayout.lay as lay

build, views, picture = map(os.path.abspath, sys.argv[1:4])
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# PLACED TOP
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    + [f"{platform}/lef/fakeregfile_128x64.lef", f"{views}/ttf_tile.lef"]
)
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
placed = db.Layout()
placed.read(f"{build}/4_place.def", options)
top = placed.top_cell()

# OUTLINES
# Each instance is drawn as its outline on a layer of its kind. The grid and pin shapes would hide the cells.
kinds = {"die": (0, 0x404040), "tile": (1, 0x3A7DD8), "sram": (2, 0xD8A23A), "cell": (3, 0x5FC46A), "tap": (4, 0x707070)}
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("ttf_top")
layers = {kind: picture_layout.layer(number, 0) for kind, (number, _) in kinds.items()}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name == "ttf_tile":
        kind = "tile"
    elif name.startswith("fakeregfile"):
        kind = "sram"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif "_ASAP7_75t_" in name:
        kind = "cell"
    else:
        continue
    canvas.shapes(layers[kind]).insert(instance.bbox())

# IMAGE
view = lay.LayoutView()
view.show_layout(picture_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (number, colour) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x202020 if kind in ("die", "tile", "sram") else colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1000)
