include = ["signoff/ttf_top.limits.toml", "signoff/ttf_top.sources.toml"]
design = "designs/ttf_top.json"
patience = 4

# The tile's GDS must be the one that its own whole run judged (-D tile_build=FOLDER for a kept copy).
[vars]
tile_build = "build/ttf_tile"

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
gds = "$tile_build/final.gds"
lib = { slow = "build/ttf_top/tile/ttf_tile_ss.lib", typical = "build/ttf_top/tile/ttf_tile_tt.lib", fast = "build/ttf_top/tile/ttf_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.sync_q"]
reason = "the synchronized ring reset gates the ring's transfer request, so that the request falls as soon as the ring reset is asserted; it reaches the core only through the request's two-flop ttf_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.state_q[1]", "u_config.transfer_acknowledge", "u_config.status_request", "u_config_ring.status_acknowledge"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-flop ttf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.transfer_data", "u_config_ring.transfer_valid"]
reason = "the shadow word and its valid flag are held from the request's rise until the acknowledge is seen, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_word"]
reason = "the status word is held while the status request is high, and the ring side takes it only on the synchronized request"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["trk_a_data[54]", "trk_a_data[55]", "trk_a_data[56]", "trk_a_data[57]", "trk_a_data[58]", "trk_a_data[59]",
  "trk_a_data[60]", "trk_a_data[61]", "trk_a_data[62]", "trk_a_data[63]", "trk_b_data[54]", "trk_b_data[55]",
  "trk_b_data[56]", "trk_b_data[57]", "trk_b_data[58]", "trk_b_data[59]", "trk_b_data[60]", "trk_b_data[61]",
  "trk_b_data[62]", "trk_b_data[63]"]
reason = "the zero field of the track word is ignored on input"
