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

# PINS OF EVERY NET
# A net is routed again when anything at its pins differs after the repair: a new driver or load, a load
# taken over by a buffer or clone, inputs swapped on a gate, a cell resized or moved.
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set pins_before {}
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# WIRES
# Every signal wire is removed once it is extracted, and the whole top is routed again inside the guides. Left in
# place, the wires counted as used tracks in the incremental global route, which sent the changed nets on detours
# of several hundred microns. The detailed router also stops with DRT-1231 in a new session, on untouched nets
# whose wire meets the pin away from the access point that it chooses now, one net a run, and each run repeats
# the pin access and the first iteration over the whole die.
foreach net [signal_nets $block] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# TILE CLOCK PINS
# The tree is balanced on wires estimated from the placement, in steps of whole delay buffers, and routing moves
# the arrivals by several ps more: the facing registers of u_tile_10 came 16 ps after its pin plus insertion at SS
# on the tree's estimate, 24 ps routed and 26 ps once every wire was routed again (r15). Each tile's clock driver
# is therefore chosen here on the extracted wires: another size or Vt, or a delay buffer in front of a BUFx24,
# whichever centres the tile's facing registers on its pin plus insertion at both corners. The driver keeps its
# input pin, so the long net that feeds it keeps its extracted parasitics while the candidates are timed.
source flow/top/clock_procs.tcl
source flow/top/facing.tcl
set insertion_slow [tile_insertion SS]
set insertion_fast [tile_insertion FF]
set drive_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L}
set delay_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set candidates {}
foreach flavour {L SL R} {
  foreach master_name $drive_masters {
    lappend candidates [list [regsub {_L$} $master_name _$flavour] ""]
  }
}
foreach flavour {L SL R} {
  foreach master_name $delay_masters {
    lappend candidates [list [regsub {_L$} $master_name _$flavour] BUFx24_ASAP7_75t_L]
  }
}

proc drive_tile {driver tile_iterm first second} {
  global block
  set stage [$block findInst [$driver getName]_stage]
  if {$stage ne "NULL"} {
    set stage_net [$tile_iterm getNet]
    $tile_iterm disconnect
    $tile_iterm connect [output_of $driver]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $stage_net
  }
  $driver swapMaster [[ord::get_db] findMaster $first]
  if {$second ne ""} {
    lassign [$driver getLocation] x y
    set stage [add_buffer [$driver getName]_stage $second [output_of $driver] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $tile_iterm disconnect
    $tile_iterm connect [output_of $stage]
  }
}

proc pin_error {tile_name pins} {
  global insertion_slow insertion_fast
  list [expr {[mean_arrival $pins max] - [arrival $tile_name/clk max] - $insertion_slow}] \
    [expr {[mean_arrival $pins min] - [arrival $tile_name/clk min] - $insertion_fast}]
}

# Tiles are taken in name order, each timed with the drivers already chosen, since a smaller driver lightens the
# net that also feeds the register taps of its column.
set facing [facing_clock_pins $block]
set routed {}
dict for {tile pins} $facing {
  dict set routed $tile [pin_error $tile $pins]
}
set chosen {}
dict for {tile pins} $facing {
  set driver [$block findInst clock_tile_$tile]
  set tile_iterm [[$block findInst $tile] findITerm clk]
  set kept [list [master_of $driver] ""]
  set best $kept
  set best_error [tcl::mathfunc::max {*}[lmap error [pin_error $tile $pins] {expr {abs($error)}}]]
  set kept_error $best_error
  foreach candidate $candidates {
    drive_tile $driver $tile_iterm {*}$candidate
    set error [tcl::mathfunc::max {*}[lmap error [pin_error $tile $pins] {expr {abs($error)}}]]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }

  # A change is made only for a gain of a picosecond or more.
  if {$best_error > $kept_error - 1.0} {
    set best $kept
  }
  drive_tile $driver $tile_iterm {*}$best
  dict set chosen $tile $best
}

set pin_table "tile clock pins: facing registers minus pin plus insertion (ps), extracted wires\n"
append pin_table [format "%-10s %8s %8s   %-22s %-20s %8s %8s\n" tile "SS" "FF" "first stage" "second stage" \
  "SS" "FF"]
dict for {tile pins} $facing {
  lassign [dict get $chosen $tile] first second
  append pin_table [format "%-10s %8.1f %8.1f   %-22s %-20s %8.1f %8.1f\n" $tile {*}[dict get $routed $tile] $first \
    [expr {$second eq "" ? "-" : $second}] {*}[pin_error $tile $pins]]
}
puts $pin_table

# REPAIR
# Extracted wires left slew misses on long high-fanout nets that the global-route estimate did not show,
# so the electrical repair runs first.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set repaired "after repair, wire-load estimate on the changed nets\n[slack_summary {slow fast}]"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
  } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# GLOBAL ROUTE OF THE CHANGED NETS
global_route -end_incremental
set changed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr changed
  }
}
set summary "ECO: $added cells added, $resized resized, $changed nets changed"
puts $summary
save_stage $build/8_eco_place.odb

# DETAILED ROUTE
detailed_route \
  -output_drc $build/reports/8_eco_drc.rpt \
  -droute_end_iter $::env(TOP_DETAILED_ITERATIONS) \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set unrouted 0
foreach net [signal_nets $block] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
append summary ", $violations routing violations, $unrouted nets unrouted"
if {$violations || $unrouted} {
  error "$summary"
}
save_stage $build/8_eco.odb

# REPORT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef -corner slow $build/8_eco.spef
read_spef -corner fast $build/8_eco.spef
set text "$before\n$pin_table\n$repaired\n"
append text "after ECO, extracted\n[slack_summary {slow fast}]\n"
append text "$summary\n"
write_report 8_eco.rpt $text
