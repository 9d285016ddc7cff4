source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ttf_top_func.sdc
set block [ord::get_db_block]

# LAYERS
# Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry the supply only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The spine's buses run east to west, so the horizontal layers keep more of their tracks than the vertical ones.
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Pin access is left to the detailed router, since it takes ten minutes at this size and runs there anyway.
# Overflow that is left after the congestion iterations is kept and reported, so that its places can be seen.
set congestion $build/reports/7_groute_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $congestion

# REPAIR
# Slew, capacitance and timing are repaired again on the routed wire lengths, and only the nets that the
# repair touched are routed again.
estimate_parasitics -global_routing
set_max_fanout 20 [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# The hold margin covers extraction, which found an SI pin 0.7 ps short at TT after a margin of 10 ps (r10).
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect

save_stage $build/7_groute.odb

# OVERFLOW
# Each congested place is one marker in the report, which the router writes only when there is one. Detailed
# routing is not started on a global route that leaves any, so the stage fails after saving its database.
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}

# REPORTS
estimate_parasitics -global_routing
with_output_to_variable paths {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set text "[timing_summary]\n"
append text "utilization [format %.1f [expr {100 * [utilization $block]}]]%\n"
append text "global route overflow markers $overflow\n\n$paths"
write_report 7_groute.rpt $text
if {$overflow} {
  error "global route leaves $overflow congested places, see $congestion"
}
