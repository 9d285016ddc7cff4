include = "signoff/ttf_top.limits.toml"
design = "designs/ttf_top.json"
patience = 4

[files]
synth = "build/ttf_top/1_synth.v"
odb = "build/ttf_top/final.odb"
gds = "build/ttf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttf_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "ttf_tile"
lef = "build/ttf_top/tile/ttf_tile.lef"
gds = "build/ttf_tile/final.gds"
lib = { slow = "build/ttf_top/tile/ttf_tile_ss.lib", typical = "build/ttf_top/tile/ttf_tile_tt.lib", fast = "build/ttf_top/tile/ttf_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
