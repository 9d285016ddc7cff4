# Deliberate bad input: scan shift with both clocks at 300 ps in place of 10 ns. The routed design meets shift
# timing with room to spare, so only the periods can make it fail.
set core_period 300
set ring_period 300
set track_input_delay 120
set tau_output_delay 120
set scan_port_delay 120
set scan_value 1

source constraints/ttf_top_common.sdc
