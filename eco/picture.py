import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_file, report, picture = sys.argv[1:5]

# NEW CELLS
# Their names come from the placement report, their boxes from the final DEF.
with open(report) as handle:
    text = handle.read()
added = re.search(r"cells added: \d+\n((?:  .*\n)+)", text).group(1).split()
layout = db.Layout()
layout.read(gds)
top = layout.cell("ttf_top")
dbu = layout.dbu
sizes = {}
for cell in layout.each_cell():
    sizes[cell.name] = cell.bbox()
boxes = []
scale = 1.0
with open(def_file) as handle:
    for line in handle:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            scale = 1.0 / (int(units.group(1)) * dbu)
        match = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (\d+) (\d+) \) (\w+)", line)
        if match and match.group(1) in added:
            master = match.group(2)
            x, y = round(int(match.group(3)) * scale), round(int(match.group(4)) * scale)
            size = sizes[master]
            boxes.append(db.Box(x, y, x + size.width(), y + size.height()))
if len(boxes) != len(added):
    sys.exit(f"found {len(boxes)} of the {len(added)} new cells in {def_file}")

window = db.Box()
for box in boxes:
    window += box
window = window.enlarged(int(4 / dbu), int(4 / dbu))

# LAYERS
# Cell outlines in grey, the top's wiring on M2 to M5, the new cells in red.
metals = {"M2": (20, 0x9FC5E8), "M3": (30, 0x6AA84F), "M4": (40, 0xE69138), "M5": (50, 0xC27BA0)}
canvas_layout = db.Layout()
canvas_layout.dbu = dbu
canvas = canvas_layout.create_cell("eco1")
cells_layer = canvas_layout.layer(1, 0)
new_layer = canvas_layout.layer(2, 0)
for instance in top.each_overlapping_inst(window):
    if not instance.cell.name.startswith("FILLER"):
        canvas.shapes(cells_layer).insert(instance.bbox() & window)
for box in boxes:
    canvas.shapes(new_layer).insert(box)
region = db.Region(window)
for name, (number, _) in metals.items():
    source = layout.find_layer(number, 0)
    if source is not None:
        shapes = db.Region(top.begin_shapes_rec_touching(source, window)) & region
        canvas.shapes(canvas_layout.layer(number, 0)).insert(shapes)

# IMAGE
view = lay.LayoutView()
view.show_layout(canvas_layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for source, colour, pattern in [("1/0", 0xB0B0B0, 1)] + \
        [(f"{number}/0", colour, 0) for number, colour in metals.values()] + [("2/0", 0xE00000, 2)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 3 if source == "2/0" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu))
view.save_image(picture, 800, int(800 * window.height() / window.width()))
