include = ["signoff/ttf_top.limits.toml", "signoff/ttf_top.sources.toml"]
name = "ttf_top-eco1"
design = "designs/ttf_top_eco1.json"
patience = 4

# ECO 1 on release 1.0's routed top. The tile is 1.0's, and its GDS must be the one that its own whole run judged.
[vars]
tile_build = "build/ttf_tile"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# FROZEN
# Filler is removed under the new cells and put back in the gaps they leave; the check leaves filler out of its
# comparison by itself, so it needs no exception. The three new flops join existing leaves of the shadow and copy
# clock gates, so the tree gains three sinks and nothing else.
[frozen]
start = "build/ttf_top/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_config_ring/transfer_data[207]$_DFF_P_", "u_config/g_copy[0].copy_q[207]$_DFF_P_",
  "u_config/g_copy[1].copy_q[207]$_DFF_P_"]
reason = "the three new flops of the cut are new sinks of existing clock leaves"

# ECO TARGETS
# Cells were set from the estimate before the ECO was run: three flops, two inverters that the flops' inverted
# outputs need, the select and the two candidate gates, with two hold buffers in reserve. Nets: the 23 that
# change at their pins and the 9 held nets that the routing check of r14c named beside the new cells, with room
# for a few more that the router reports.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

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
reason = "each reset is asserted asynchronously and released through its own two-flop reset synchronizer"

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
