source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $build/8_route.odb
set ::clock_tree_built 1
read_sdc constraints/ttf_top_func.sdc
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED PARASITICS
# Each corner reads the SPEF itself. Read once, the fast corner kept the slow corner's wire delays.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_route.spef
read_spef -corner slow $build/8_route.spef
read_spef -corner fast $build/8_route.spef
set before "before ECO\n[slack_summary {slow fast}]"
puts $before

# REPAIR
# Extracted wires left slew misses on long high-fanout nets that the global-route estimate did not show,
# so the electrical repair runs first. Every cell that exists now is locked, so that legalizing moves only the
# cells that the repair adds or resizes.
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net loses its wires when a cell on it is new, resized or moved, and is routed again from scratch.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    if {[dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
puts "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/8_eco_drc.rpt \
  -droute_end_iter $::env(TOP_DETAILED_ITERATIONS) \
  -verbose 1
save_stage $build/8_eco.odb

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
set text "$before\n"
append text "after ECO\n[slack_summary {slow fast}]"
append text "ECO: $added cells added, $changed resized or moved, [dict size $touched] nets routed again\n"
write_report 8_eco.rpt $text
