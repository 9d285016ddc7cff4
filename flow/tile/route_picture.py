import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]

# LAYERS
# Cells are left out so that the routing shows. The grid's M5 and M6 straps show as the regular lines.
metals = [("M2", 20, 0x9FC5E8), ("M3", 30, 0x6AA84F), ("M4", 40, 0xE69138), ("M5", 50, 0xC27BA0),
          ("M6", 60, 0x3D85C6)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.clear_layers()
for name, number, color in metals:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(top.dbbox())
width = 700
height = int(width * top.dbbox().height() / top.dbbox().width())
view.save_image(picture, width, height)
