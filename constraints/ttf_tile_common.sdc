# CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# scan_en and scan_mode are static within a mode, and select shift or functional paths through every scan flop
# and clock gate.
set_case_analysis $scan_value [get_ports scan_en]
set_case_analysis $scan_value [get_ports scan_mode]

# DRIVERS AND LOADS
# The driver is left out where timing views are written, because write_timing_model counts it into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# SPINE PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n tile_index* seed_* replay_* cfg_*}]
set_input_delay {*}$core_clock -max $spine_delay $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs

set spine_outputs [get_ports cand_*]
set_output_delay {*}$core_clock -max $spine_delay $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_clock -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_clock -max $scan_port_delay $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
