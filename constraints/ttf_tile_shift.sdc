set core_period 10000
set spine_delay 4000
set scan_port_delay 4000
set scan_value 1

source constraints/ttf_tile_common.sdc
