#!/usr/bin/env python3
import json
import sys

SOURCE = "build/eco1/source"

with open("designs/ttf_top.json") as handle:
    design = json.load(handle)

design["files"] = [f"{SOURCE}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{SOURCE}/{path}" for path in bench["files"]]
bench["data"] = [f"{SOURCE}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{run} +cases={SOURCE}/tests/cases" for run in bench["plusargs"]]
design["model"] = f"{SOURCE}/{design['model']}"
design["flow"]["config"] = "eco/synth.mk"

output = sys.argv[1] if len(sys.argv) > 1 else "designs/ttf_top_eco1.json"
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
