source flow/common/tile.tcl
source flow/tile/slice_report.tcl
open_stage [file join $build 8_cts.odb] {SS FF}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_wire_rc -clock -layer $::env(TILE_CLOCK_RC_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TILE_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
foreach {layer adjustment} $::env(TILE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow left after the congestion iterations stops the stage, and the congestion report stays for a look.
set congestion [file join $build 9_groute_congestion.rpt]
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
set before [slack_summary {ss ff}]

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The same steps as at the clock tree, on global-route parasitics. Moved cells are legalized and their nets
# routed again.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect
check_placement -verbose

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so both commands are expected to find nothing.
repair_antennas
set antenna_nets [check_antennas]

# REPORTS
estimate_parasitics -global_routing
set timing [file join $build 9_groute_timing.rpt]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $timing
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
unset_case_analysis [get_ports scan_en]
set shift_hold [slack_summary ff min]
set_case_analysis 0 [get_ports scan_en]

set text "utilization [format %.1f%% [expr {100 * [utilization $block]}]]\n"
append text "[cell_summary $block]\n"
append text "antenna nets $antenna_nets\n"
append text "before repair\n$before"
append text "after repair\n[slack_summary {ss ff}]"
append text "with scan_en free\n$shift_hold"
append text "[peak_memory]\n"
write_report 9_groute.rpt $text
write_report 9_groute_slice.rpt [slice_report $block $::env(TILE_SLICE_TOLERANCE_ROWS)]

save_stage [file join $build 9_groute.odb]
