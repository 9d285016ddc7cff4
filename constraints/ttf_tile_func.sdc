set core_period 941
set spine_delay [expr {0.5 * $core_period}]
set scan_value 0

# Scan ports carry no data in func, so they get a nominal tenth of the period.
set scan_port_delay [expr {0.1 * $core_period}]

source constraints/ttf_tile_common.sdc
