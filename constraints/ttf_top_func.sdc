set core_period 941
set ring_period 10000
set track_input_delay 376
set tau_output_delay 470
set scan_value 0

# Scan ports carry no data in func, so they get a nominal tenth of the core period.
set scan_port_delay [expr {0.1 * $core_period}]

source constraints/ttf_top_common.sdc
