source flow/common/tile.tcl
source flow/top/scan_procs.tcl
open_stage $build/4_place.odb
source flow/top/setup.tcl
read_sdc constraints/ttf_top_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# CHAIN ORDER
# Every chain follows one loop: east along the north side of the spine, then back west along the south side,
# so that it starts and ends near the scan pins at the west end of the south edge. The RTL joins chain c of
# the tiles in loop order, from scan_in[c] to tile 11, and the top's own flops follow tile 11 round the loop.
set die [$block getDieArea]
set spine_axis [expr {([$die yMin] + [$die yMax]) / 2}]
set loop_east [$die xMax]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [is_synchronizer $inst]} continue
  set domain [clock_domain [$inst findITerm CLK]]
  set stop [list $inst [loop_position [$inst getBBox]]]
  switch $domain {
    clk { lappend core_flops $stop }
    ring_clk { lappend ring_flops $stop }
    default { error "[$inst getName] is clocked from '$domain', not clk or ring_clk" }
  }
}
set core_flops [lsort -real -index 1 $core_flops]
set ring_flops [lsort -real -index 1 $ring_flops]

# The core flops are dealt round the loop in turn, so every chain gets a quarter and all four run side by side.
set core_chains 4
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stops {}
  for {set i $chain} {$i < [llength $core_flops]} {incr i $core_chains} {
    lappend stops [lindex [lindex $core_flops $i] 0]
  }
  lappend chains $stops
}
lappend chains [lmap stop $ring_flops {lindex $stop 0}]

# STITCHING
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lengths {}
set tiles_passed {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set from_net [odb::dbNet_create $block scan_chain_in_$chain]
  set order {}
  if {$chain < $core_chains} {
    # The RTL's chain through the tiles keeps its nets. It is followed from the port to its last tile, whose
    # scan_out then feeds the top's flops.
    set order [tile_chain [$block findBTerm scan_in\[$chain\]] $chain]
    if {[llength $order] != 12} {
      error "scan chain $chain passes [llength $order] tiles in the netlist, not 12: $order"
    }
    move_loads [[$block findBTerm scan_in\[$chain\]] getNet] $from_net
  }
  port_buffer [$block findBTerm scan_in\[$chain\]] $from_net
  if {$chain < $core_chains} {
    set from_net [tile_scan_net [$block findInst [lindex $order end]] $chain]
  }
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $from_net
    set from_net [output_net $inst]
  }
  port_buffer [$block findBTerm scan_out\[$chain\]] $from_net
  lappend lengths [llength [lindex $chains $chain]]
  lappend tiles_passed $order
}
odb::dbBoolProperty_create $block scan_chains_stitched 1

# ELECTRICAL REPAIR
# The chain nets between tiles are up to one tile pitch long, and the one from tile 11 to the first top flop
# crosses the spine. scan_en is released for the repair only, as at
# placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length 150
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_connect
detailed_placement
check_placement -verbose

save_stage $build/5_scan.odb

# REPORT
set text ""
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set tiles [llength [lindex $tiles_passed $chain]]
  append text "scan chain $chain ($domain): [lindex $lengths $chain] top flops, $tiles tiles\n"
}
append text "tile order: [join [lindex $tiles_passed 0] { }]\n"
write_report 5_scan.rpt $text
