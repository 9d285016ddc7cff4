kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeregfile_128x64 = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_event_interval_cycles"
max = 64

[[goal]]
figure = "bench_latency_cycles"
max = 160

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: twelve tiles at 62% utilization, 4 um channels, 2:1
[[goal]]
figure = "die_area_um2"
max = 116200
