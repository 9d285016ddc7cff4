import sys

import klayout.db as db
import klayout.lay as lay

outlines, picture = sys.argv[1:3]

# LAYERS
# Pins are widened so that they show at this scale.
kinds = {
    "die": (0, 0x404040),
    "cell": (1, 0x8FD19E),
    "tap": (2, 0x909090),
    "supply": (3, 0xD8A23A),
    "slice": (4, 0xD0342C),
    "pin": (5, 0x3A7DD8),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ttf_tile")
layers = {kind: layout.layer(number, 0) for kind, (number, _) in kinds.items()}

with open(outlines) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = map(int, corners)
        if kind == "pin":
            x0, x1 = x0 - 60, x1 + 60
            y1 = y0 + 1000
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# IMAGE
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (number, colour) in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = 0x202020 if kind == "die" else colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 1260)
