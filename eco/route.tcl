source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $build/2_place.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# FILLER
# The router works without fill, as in the release's own route, and the final stage fills again.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# WIRES
# Every signal wire is routed again inside the guides, the changed nets in their new ones, as the release's ECO
# stage does. A route of the changed nets alone was tried three ways in r14 and left violations each time: the
# router on the database stopped on an untouched pin (DRT-1231), and a scratch route that held the other nets as
# fixed wiring left corner spacing and shorts that it does not check against fixed shapes.
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

detailed_route \
  -output_drc $build/reports/3_route_drc.rpt \
  -droute_end_iter $::env(TOP_DETAILED_ITERATIONS) \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set unrouted 0
foreach net $signal_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set summary "ECO 1 route: $fillers fillers removed, every signal wire routed again inside the guides,\
  $violations routing violations, $unrouted nets unrouted"
if {$violations || $unrouted} {
  error $summary
}
save_stage $build/3_route.odb
write_report 3_route.rpt "$summary\n"
