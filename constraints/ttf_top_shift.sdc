set core_period 10000
set ring_period 10000
set track_input_delay 4000
set tau_output_delay 4000
set scan_port_delay 4000
set scan_value 1

source constraints/ttf_top_common.sdc
