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

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
