import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]

routed = db.Layout()
routed.read(gds)
top = routed.cell("ttf_top")

# LAYERS
# Tiles and SRAMs are drawn as outlines, and the top's own wiring on M2 to M7 over them. The top's grid is on
# the same layers, so it shows as the regular straps.
metals = {"M2": (20, 0x9FC5E8), "M3": (30, 0x6AA84F), "M4": (40, 0xE69138), "M5": (50, 0xC27BA0),
          "M6": (60, 0x3D85C6), "M7": (70, 0xCC0000)}
outlines = {"die": (1, 0x404040), "tile": (2, 0x2F5597), "sram": (3, 0xB8860B)}
canvas_layout = db.Layout()
canvas_layout.dbu = routed.dbu
canvas = canvas_layout.create_cell("ttf_top")

layers = {}
for name, (number, _) in list(outlines.items()) + list(metals.items()):
    layers[name] = canvas_layout.layer(number, 0)
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name == "ttf_tile":
        canvas.shapes(layers["tile"]).insert(instance.bbox())
    elif name.startswith("fakeregfile"):
        canvas.shapes(layers["sram"]).insert(instance.bbox())
for name, (number, _) in metals.items():
    source = routed.find_layer(number, 0)
    if source is not None:
        canvas.shapes(layers[name]).insert(top.shapes(source))

# IMAGE
view = lay.LayoutView()
view.show_layout(canvas_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, (number, colour) in list(outlines.items()) + list(metals.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in outlines else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2000, 1000)
