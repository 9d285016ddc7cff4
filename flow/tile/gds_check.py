import collections
import re
import sys

import klayout.db as db

gds, design, def_file = sys.argv[1:4]

layout = db.Layout()
layout.read(gds)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds_check: {gds} has no cell {design}")

placed = collections.Counter()
for inst in top.each_inst():
    placed[layout.cell(inst.cell_index).name] += inst.size()

# INSTANCES
with open(def_file) as lines:
    components = int(re.search(r"^COMPONENTS (\d+) ;", lines.read(), re.M).group(1))
cells = sum(count for name, count in placed.items() if not name.startswith("VIA_"))
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"instances {cells} of {components} DEF components, empty cells {len(empty)}")

# ROUTER VIAS
# The router's vias are the technology LEF's. A GDS streamed without that LEF keeps the wires and loses
# these vias, while the grid's own vias, which the DEF defines, stay.
missing = []
for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56"):
    count = placed[f"VIA_{name}"]
    print(f"{name} {count}")
    if not count:
        missing.append(name)

# PIN LABELS
labels = collections.Counter()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels[f"{info.layer}/{info.datatype}"] += 1
print("labels by layer:", dict(labels))

if cells != components or empty or missing:
    sys.exit(f"gds_check: {gds} is incomplete: {cells} of {components} instances, "
             f"empty cells {empty[:5]}, no router vias {missing}")
