import argparse
import csv
import re
import tomllib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir run")
parser.add_argument("picture")
parser.add_argument("--net", required=True)
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale", type=float, default=1.5, help="drop in percent at the top of the colour scale")
parser.add_argument("--sources", help="TOML file with power.sources, drawn as white dots")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

# DROP PER SQUARE
# Every pin node falls into a 1 um square, and the square shows its worst node. A hardened block or an SRAM is
# a single node in the file, so it gets a larger square to stay visible.
square = 1000
drops = {}
worst = (0.0, 0.0, 0.0, "")
with open(arguments.voltages, newline="") as stream:
    for row in csv.DictReader(stream):
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = arguments.supply - volts if arguments.net != "VSS" else volts
        percent = 100 * drop / arguments.supply
        name = row["Instance"]
        if percent > worst[0]:
            worst = (percent, x, y, name)
        size = 4 if re.fullmatch(r"u_tile_\d+", name) or name.endswith("/u_macro") else 0
        column, line = int(x * 1000) // square, int(y * 1000) // square
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                key = (column + dx, line + dy)
                drops[key] = max(drops.get(key, 0.0), percent)
if not drops:
    raise SystemExit(f"ir_map: no nodes in {arguments.voltages}")

# COLOUR BANDS
# Sixteen equal bands from no drop to the scale, blue to red, and one band above the scale in magenta.
anchors = [(0.0, (40, 40, 150)), (0.25, (30, 140, 220)), (0.5, (60, 190, 90)), (0.75, (240, 210, 40)),
           (1.0, (210, 40, 30))]
bands = 16


def colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            red, green, blue = (round(a + t * (b - a)) for a, b in zip(low_colour, high_colour))
            return (red << 16) | (green << 8) | blue
    return 0xD23C1E


palette = [colour(band / (bands - 1)) for band in range(bands)] + [0xE040E0]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
regions = [db.Region() for _ in palette]
for (column, line), percent in drops.items():
    band = min(int(percent / arguments.scale * bands), bands - 1) if percent <= arguments.scale else bands
    regions[band].insert(db.Box(column * square, line * square, (column + 1) * square, (line + 1) * square))
for index, region in enumerate(regions):
    top.shapes(layout.layer(index + 1, 0)).insert(region.merged())

# FEED POINTS
dots = layout.layer(50, 0)
if arguments.sources:
    with open(arguments.sources, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"].get(arguments.net, [])
    for _, x, y in sources:
        top.shapes(dots).insert(db.Box(int(x * 1000) - 400, int(y * 1000) - 400, int(x * 1000) + 400,
                                       int(y * 1000) + 400))

# LEGEND AND TITLE
width = max(column for column, _ in drops) * square
text_layer = layout.layer(60, 0)
legend_y = -14000
step = width // (bands + 1)
for band in range(bands + 1):
    top.shapes(layout.layer(band + 1, 0)).insert(db.Box(band * step, legend_y, (band + 1) * step, legend_y + 6000))
for value in (0.0, arguments.scale / 2):
    x = round(value / arguments.scale * bands * step)
    top.shapes(text_layer).insert(db.Text(f"{value:.2f} %", db.Trans(db.Vector(x, legend_y - 9000))))
top.shapes(text_layer).insert(db.Text(f"over {arguments.scale:.2f} %", db.Trans(db.Vector(bands * step, legend_y - 9000))))
heading = f"{arguments.title} {arguments.net}: worst {worst[0]:.2f} % at ({worst[1]:.1f}, {worst[2]:.1f}) {worst[3]}"
top.shapes(text_layer).insert(db.Text(heading.strip(), db.Trans(db.Vector(0, legend_y - 22000))))

# IMAGE
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#606060")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "7")
view.set_config("text-font", "0")
view.clear_layers()
for index, fill in enumerate(palette):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, fill in ((50, 0xFFFFFF), (60, 0xFFFFFF)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.text_color = fill
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.picture, 1600, 960)
print(f"{arguments.net}: worst {worst[0]:.3f} % at ({worst[1]:.3f}, {worst[2]:.3f}) {worst[3]}, {len(drops)} squares")
