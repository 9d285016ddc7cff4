# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM has one typical view for every corner, so its own delays get a 10% derate instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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

# TRACK INPUTS AND TAU OUTPUTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set track_inputs [get_ports {trk_a_* trk_b_*}]
set_input_delay {*}$core_clock -max $track_input_delay $track_inputs
set_input_delay {*}$core_clock -min 0 $track_inputs

set tau_outputs [get_ports tau_*]
set_output_delay {*}$core_clock -max $tau_output_delay $tau_outputs
set_output_delay {*}$core_clock -min 0 $tau_outputs

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_shift ring_update ring_capture ring_data_in}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports {ring_data_out ring_busy}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SCAN PORTS
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -max $scan_port_delay $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$ring_clock -max $scan_port_delay [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max $scan_port_delay $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$ring_clock -max $scan_port_delay [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]

# ASYNCHRONOUS RESETS
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n only reach the clear pins of their reset synchronizers, so they get a bound of one core
# period and no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING AND CORE CROSSINGS
# The two domains meet only at the first stages of the handshake synchronizers and at the held words that a
# synchronized request or acknowledge qualifies, so each direction is bounded by one core period without hold.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
