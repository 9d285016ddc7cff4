include = "signoff/ttf_tile.limits.toml"
design = "designs/ttf_tile.json"

# A routed tile kept apart from the build folder can be judged with -D tile_build=FOLDER.
[vars]
tile_build = "build/ttf_tile"
tile_synth = "build/ttf_tile/orfs/results/asap7/ttf_tile/base/1_2_yosys.v"

[files]
synth = "$tile_synth"
odb = "$tile_build/final.odb"
gds = "$tile_build/final.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "replay_data[50]", "replay_data[51]", "replay_data[52]", "replay_data[53]", "replay_data[54]",
  "replay_data[55]", "replay_data[56]", "replay_data[57]", "replay_data[58]", "replay_data[59]",
  "replay_data[60]", "replay_data[61]", "replay_data[62]", "replay_data[63]", "replay_data[114]",
  "replay_data[115]", "replay_data[116]", "replay_data[117]", "replay_data[118]",
  "replay_data[119]", "replay_data[120]", "replay_data[121]", "replay_data[122]",
  "replay_data[123]", "replay_data[124]", "replay_data[125]", "replay_data[126]",
  "replay_data[127]"
]
reason = "quality and the zero field of each replayed track word are carried but not used by the tile"

[[allow]]
what = "unread_input"
names = [
  "seed_data[50]", "seed_data[51]", "seed_data[52]", "seed_data[53]", "seed_data[61]",
  "seed_data[62]", "seed_data[63]", "seed_data[114]", "seed_data[115]", "seed_data[116]",
  "seed_data[117]", "seed_data[125]", "seed_data[126]", "seed_data[127]"
]
reason = "quality and the three zero bits above the address in each seed lane are not used by the tile"

