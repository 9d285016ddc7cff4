source flow/common/tile.tcl
source flow/tile/slice_report.tcl
open_stage [file join $build 6_global.odb]
set block [ord::get_db_block]
read_sdc $::env(TILE_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# LEGAL PLACEMENT
detailed_placement

# SCAN CHAINS
# The chains are stitched ahead of the setup repair, which then sees the SI loads on every QN output.
# The flops are dealt into vertical strips of equal count, one chain each. A chain climbs the left half of its
# strip and comes back down the right half, row by row, so that both of its ends are near the spine edge.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![is_synchronizer $inst]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  }
}
set flops [lsort -integer -index 1 $flops]

proc serpentine {flops direction} {
  set order {}
  set leftward 0
  set rows {}
  foreach flop $flops {
    dict lappend rows [lindex $flop 2] $flop
  }
  foreach y [lsort -integer {*}$direction [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    lappend order {*}[expr {$leftward ? [lreverse $row] : $row}]
    set leftward [expr {!$leftward}]
  }
  return $order
}

set chain_count $::env(TILE_SCAN_CHAINS)
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chain_count}]
  set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] -increasing] \
    [serpentine [lrange $strip $half end] -decreasing]]
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# A port buffer keeps every port that switches behind a cell of its own.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {bterm inside_net} {
  global block buffer_master
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer_$name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && ![llength [$old_net getITerms]]} {
    odb::dbNet_destroy $old_net
  }

  # An input's net keeps the port's name, since write_verilog joins a port only to a net of its own name.
  if {[$bterm getIoType] eq "INPUT"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
  } else {
    set port_net [odb::dbNet_create $block scan_port_net_$name]
  }
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
  }
  return [$output getNet]
}

# The RTL ties scan_out low. The tie cell, and the buffer that buffer_ports put behind it, go once they
# drive nothing.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set from_net [odb::dbNet_create $block scan_chain_in_$chain]
  port_buffer $scan_in $from_net
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $from_net
    set from_net [output_net $inst]
  }

  set tie_net [$scan_out getNet]
  port_buffer $scan_out $from_net
  remove_unloaded $tie_net
}
odb::dbBoolProperty_create $block scan_chains_stitched 1

# ELECTRICAL AND SETUP REPAIR
# As at global placement, scan_en is set free for the electrical repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPORT
estimate_parasitics -placement
set timing [file join $build 7_place_timing.rpt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary > $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
report_wns -digits 1 >> $timing
report_tns -digits 1 >> $timing
check_setup -verbose >> $timing

# REPORT
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  dict incr vt_counts $vt
}
set cells [llength [$block getInsts]]
set text "utilization [format %.1f%% [expr {100 * [utilization $block]}]]\n"
append text "[timing_summary]\n"
append text "cells [llength [$block getInsts]], SLVT [format %.1f%% [expr {100.0 * [dict get $vt_counts SL] / $cells}]]\n"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  append text "scan chain $chain: [llength [lindex $chains $chain]] flops\n"
}
write_report 7_place.rpt $text
write_report 7_place_slice.rpt [slice_report $block $::env(TILE_SLICE_TOLERANCE_ROWS)]

save_stage [file join $build 7_place.odb]
