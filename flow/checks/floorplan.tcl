source flow/checks/check.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
# Tiles route M2 to M6 and bring their supply out on M7 straps. The top routes M2 to M7. Keep-outs are the
# clearance in x and y round each macro, in um. Tiles keep 2 um at their sides and only four rows at the
# spine edge, where the spine registers meet the tile pins.
switch $level {
  ttf_tile {
    set signal_layers {M2 M6}
    set supply_pin_layer M7
    set chain_target 4
    set keep_outs {}
  }
  ttf_top {
    set signal_layers {M2 M7}
    set supply_pin_layer ""
    set chain_target 5
    set keep_outs {ttf_tile {2.0 1.08} fakeregfile_128x64 {2.0 1.08}}
  }
  default {
    fail "no targets for a design named $level"
    finish floorplan
  }
}

proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc is_macro {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. At the top the macros fill most of the core, so
# the limit holds the standard cells over the rows that are left.
set area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {![is_macro $inst]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
  }
}
if {[$core dx] * [$core dy] == 0} {
  fail "utilization: [$block getName] has no core area"
  finish floorplan
}
set utilization [expr {100.0 * $area / ([$core dx] * [$core dy])}]
if {$level eq "ttf_top"} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  if {$row_area == 0} {
    fail "utilization: [$block getName] has no rows"
    finish floorplan
  }
  note [format "utilization with macros %.1f%% of the core" $utilization]
  set utilization [expr {100.0 * $cell_area / $row_area}]
}
if {[info exists ::env(CHECK_UTILIZATION)]} {
  set limit [expr {100.0 * $::env(CHECK_UTILIZATION)}]
  if {$utilization > $limit} {
    fail [format "utilization %.1f%% is over the %.1f%% allowed at this stage" $utilization $limit]
  } else {
    note [format "utilization %.1f%% (at most %.1f%%)" $utilization $limit]
  }
} else {
  note [format "utilization %.1f%%, no limit given" $utilization]
}

# KEEP-OUTS
# Standard cells stay inside the core, out of the keep-out round every macro, and out of the channels between
# neighbouring tiles of a row.
set keep_out_boxes {}
set tiles {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $keep_outs $master]} {
    fail "keep-out: no keep-out is set for macro [$inst getName] ($master)"
    continue
  }
  lassign [lmap value [dict get $keep_outs $master] {ord::microns_to_dbu $value}] side edge
  lappend keep_out_boxes [list "the keep-out of [$inst getName]" [expr {[$box xMin] - $side}] \
    [expr {[$box yMin] - $edge}] [expr {[$box xMax] + $side}] [expr {[$box yMax] + $edge}]]
  if {$master eq "ttf_tile"} {
    lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set widest_channel [ord::microns_to_dbu 10.0]
foreach west $tiles {
  lassign $west west_name - west_bottom west_east west_top
  set nearest ""
  foreach east $tiles {
    lassign $east - east_west east_bottom
    if {$east_bottom == $west_bottom && $east_west > $west_east && $east_west - $west_east <= $widest_channel
        && ($nearest eq "" || $east_west < [lindex $nearest 1])} {
      set nearest $east
    }
  }
  if {$nearest ne ""} {
    set keep_out_boxes [linsert $keep_out_boxes 0 [list "the channel between $west_name and [lindex $nearest 0]" \
      $west_east $west_bottom [lindex $nearest 1] $west_top]]
  }
}
set strays 0
foreach inst [$block getInsts] {
  if {[is_macro $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    if {[incr strays] <= 10} {
      fail "keep-out: [$inst getName] lies outside the core"
    }
  }
  foreach keep_out $keep_out_boxes {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {[incr strays] <= 10} {
        fail "keep-out: [$inst getName] lies in $name"
      }
      break
    }
  }
}
if {$strays > 10} {
  fail "keep-out: [expr {$strays - 10}] more cells out of bounds"
}

# PIN SIDES
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# The top's pins follow their interface: tracks and clock west, taus east, ring north, scan south.
set top_sides {
  trk_* west  clk west  rst_n west  tau_* east  ring_* north  scan_* south
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "pin side: $name has no pin shape"
    continue
  }
  set side [edge_of $bterm]
  if {$level eq "ttf_tile"} {
    set wanted south
  } else {
    set wanted ""
    foreach {pattern edge} $top_sides {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
  }
  if {$wanted ne "" && $side ne $wanted} {
    fail "pin side: $name is on the $side edge, not the $wanted edge"
  }
}

# MACRO ORIENTATION
# The SRAM pins are on the west edge of the macro, so every SRAM is mirrored to face east. The north row of
# tiles is upright and the south row mirrored, so that every tile faces the spine.
foreach inst [$block getInsts] {
  if {![is_macro $inst]} continue
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[string match fakeregfile* $master] && $orient ne "MY"} {
    fail "orientation: SRAM [$inst getName] is $orient, not MY"
  }
  if {$master eq "ttf_tile"} {
    set north [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax]}]
    set wanted [expr {$north ? "R0" : "MX"}]
    if {$orient ne $wanted} {
      fail "orientation: tile [$inst getName] in the [expr {$north ? "north" : "south"}] row is $orient, not $wanted"
    }
  }
}

# SCAN FLOPS
proc is_synchronizer {inst} {
  expr {[odb::dbBoolProperty_find $inst synchronizer] ne "NULL"}
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[is_synchronizer $inst]} {
    if {[regexp {^SDF} $master]} {
      fail "scan: synchronizer flop [$inst getName] is a scan flop"
    }
  } elseif {![regexp {^SDF} $master]} {
    fail "scan: [$inst getName] ($master) is not a scan flop"
  } else {
    dict set scan_flops $inst 1
  }
}
note "[dict size $scan_flops] scan flops"

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers, SI pins and QN outputs to its scan_out port. At
# the top a chain passes through each tile from its scan_in pin to the scan_out pin of the same index.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input {CLK A} {
          set next [[$driver getInst] findITerm $input]
          if {$next ne "NULL"} break
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The next stops after a net: SI pins, tile scan_in pins and scan_out ports, through any buffers.
proc chain_stops {net} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {[is_macro $inst] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend stops [list macro [$inst findITerm scan_out\[$index\]]]
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend stops {*}[chain_stops [[$inst findITerm Y] getNet]]
    }
  }
  return $stops
}

set stitched [expr {[odb::dbBoolProperty_find $block scan_chains_stitched] ne "NULL"}]
if {!$stitched} {
  set open 0
  dict for {inst unused} $scan_flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    }
  }
  note "chains not stitched at this stage, $open of [dict size $scan_flops] SI pins open"
} else {
  set visited {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL"} {
      set stops [chain_stops $net]
      if {[llength $stops] != 1} {
        fail "scan chain $index: [llength $stops] next stops after $length flops on net [$net getName]"
        break
      }
      lassign [lindex $stops 0] kind item
      if {$kind eq "port"} {
        set end $item
        break
      }
      if {$kind eq "macro"} {
        set net [$item getNet]
        continue
      }
      if {![dict exists $scan_flops $item]} {
        fail "scan chain $index: [$item getName] is not a scan flop of this level"
        break
      }
      if {[dict exists $visited $item]} {
        fail "scan chain $index: [$item getName] is reached twice"
        break
      }
      dict set visited $item $index
      dict set domains [clock_port [$item findITerm CLK]] 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    if {$end ne "" && $end ne "scan_out\[$index\]"} {
      fail "scan chain $index ends on $end"
    }
    if {[dict size $domains] > 1 || [dict exists $domains ""]} {
      fail "scan chain $index mixes or loses clock domains: [join [dict keys $domains] {, }]"
    }
    note "scan chain $index: $length flops on [join [dict keys $domains] {, }]"
  }
  if {$chains != $chain_target} {
    fail "scan: $chains chains, not $chain_target"
  }
  set missed [expr {[dict size $scan_flops] - [dict size $visited]}]
  if {$missed} {
    fail "scan: $missed scan flops are on no chain"
  }
}

# ROUTING LAYERS
lassign $signal_layers lowest highest
foreach {setting wanted} [list MIN_ROUTING_LAYER $lowest MAX_ROUTING_LAYER $highest] {
  if {![info exists ::env($setting)]} {
    fail "routing layers: the flow's $setting is not given"
  } elseif {$::env($setting) ne $wanted} {
    fail "routing layers: the flow's $setting is $::env($setting), not $wanted"
  }
}
if {[info exists ::env(TILE_PIN_LAYERS)] && $level eq "ttf_tile"} {
  foreach name $::env(TILE_PIN_LAYERS) {
    if {[layer_number $name] < [layer_number $lowest] || [layer_number $name] > [layer_number $highest]} {
      fail "routing layers: the flow's pin layer $name is outside $lowest to $highest"
    }
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$supply_pin_layer ne "" && $layer ne $supply_pin_layer} {
          fail "routing layers: supply pin [$bterm getName] has a shape on $layer, not $supply_pin_layer"
        }
      } elseif {[layer_number $layer] < [layer_number $lowest] || [layer_number $layer] > [layer_number $highest]} {
        fail "routing layers: pin [$bterm getName] is on $layer"
      }
    }
  }
}
if {$supply_pin_layer ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
      fail "routing layers: no $name pin on $supply_pin_layer"
    }
  }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode > $odb::dbWireDecoder_VWIRE} continue
    set wire_level [[$decoder getLayer] getRoutingLevel]
    if {$wire_level < [layer_number $lowest] || $wire_level > [layer_number $highest]} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "routing layers: $high_wires signal nets have wires outside $lowest to $highest"
}

finish floorplan
