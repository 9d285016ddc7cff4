source flow/common/tile.tcl
open_stage [file join $build 5_slice.odb]
set block [ord::get_db_block]
read_sdc $::env(TILE_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(TILE_PLACE_DENSITY)

# PORT BUFFERS AND ELECTRICAL REPAIR
# The func SDC holds scan_en at 0, and the repair skips a constant net. It is set free while the port
# buffers and the scan_en tree are built, and held again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# REPORT
set text "utilization [format %.1f%% [expr {100 * [utilization $block]}]]\n"
append text "[timing_summary]\n"
write_report 6_global.rpt $text

save_stage [file join $build 6_global.odb]
