kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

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

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# Outline at RTL freeze: 62% utilization of the core, 1:1.6, with the core margin
[[goal]]
figure = "die_area_um2"
max = 7000
