source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $build/7_groute.odb
set ::clock_tree_built 1
read_sdc constraints/ttf_top_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

if {![grt::have_routes]} {
  error "7_groute.odb holds no global route"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so check_antennas has nothing to judge, and no diode can be
# placed by rule on the nets into the tiles either. The count is reported as it is.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_rules
  }
}
puts "layers with antenna rules: $antenna_rules"
if {$antenna_rules} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
}

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/8_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $::env(TOP_DETAILED_ITERATIONS) \
  -verbose 1

check_antennas -report_file $build/reports/8_route_antennas.rpt
save_stage $build/8_route.odb
