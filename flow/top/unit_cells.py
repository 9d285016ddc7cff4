"""Counts the standard cells of each top-level unit in the top's synthesized netlist."""
import re
import sys
from collections import Counter

netlist = open(sys.argv[1]).read()
modules = re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", netlist, re.S | re.M)
if not modules:
    sys.exit(f"{sys.argv[1]}: no module found")

cells = {}
children = {}
for name, body in modules:
    counts = Counter()
    subs = []
    for master, instance in re.findall(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(", body, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master.startswith("\\") or master.startswith("ttf_"):
            subs.append(master)
        elif master.endswith("_ASAP7_75t_L") or master.endswith("_ASAP7_75t_R") or master.endswith("_ASAP7_75t_SL"):
            counts["cells"] += 1
        else:
            counts["other"] += 1
    cells[name] = counts["cells"]
    children[name] = subs


def total(name):
    return cells.get(name, 0) + sum(total(child) for child in children.get(name, []))


top = "ttf_top"
if top not in cells:
    sys.exit(f"{sys.argv[1]}: no module ttf_top")
units = Counter()
for child in children[top]:
    unit = re.sub(r"^\\?ttf_\w+\$ttf_top\.", "", child).split(".")[0]
    if child.startswith("ttf_tile") or child == "ttf_tile":
        continue
    units[unit] += total(child)
units["(top glue)"] = cells[top]
for unit, count in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{unit:24s} {count:7d}")
print(f"{'total':24s} {sum(units.values()):7d}")
