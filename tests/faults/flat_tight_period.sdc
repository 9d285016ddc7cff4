# Deliberate bad input: the core clock at 700 ps, tighter than the 941 ps of the specification.
set core_period 700
set ring_period 10000
set track_input_delay 376
set tau_output_delay 470
set scan_value 0
set scan_port_delay [expr {0.1 * $core_period}]

source constraints/ttf_top_common.sdc
