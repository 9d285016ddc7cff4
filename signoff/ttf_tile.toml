include = "signoff/ttf_tile.limits.toml"
design = "designs/ttf_tile.json"

[files]
synth = "build/ttf_tile/orfs/results/asap7/ttf_tile/base/1_2_yosys.v"
odb = "build/ttf_tile/final.odb"
gds = "build/ttf_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttf_tile_shift.sdc"]

# Tile budgets: half of the period on each side of a tile pin, so the spine wire is shared evenly.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0941]
output_ns = [0.0, 0.0941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
