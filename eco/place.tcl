source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $::env(ECO_START)
set block [ord::get_db_block]

# PINS OF EVERY NET
# A net is routed again when anything at its pins differs after the change.
proc signal_nets {} {
  global block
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
foreach net [signal_nets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# LOOKUPS
# The database keeps bus brackets in names escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc net {name} {
  global block
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

# Loads of a net and of the buffers behind it, as input pins that are not buffer inputs.
proc leaf_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[leaf_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The input pins on a net's buffer tree that lead only to loads inside one module, taken as high up the tree as
# possible. A buffer whose loads are mixed is passed through.
proc module_loads {net prefix} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set leaves [leaf_loads [[$inst findITerm Y] getNet]]
      set inside [lsearch -all -glob [lmap leaf $leaves {[$leaf getInst] getName}] $prefix*]
      if {[llength $inside] == [llength $leaves]} {
        lappend loads $iterm
      } elseif {[llength $inside]} {
        lappend loads {*}[module_loads [[$inst findITerm Y] getNet] $prefix]
      }
    } elseif {[string match $prefix* [$inst getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop of a register nearest to a point. The registers' flops are spread over regions, each region on a
# clone of the register's clock gate.
proc nearest_flop {register point} {
  global block
  set prefix [db_name "$register\["]
  lassign $point x y
  set best ""
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [location_of $inst] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "no flop of $register"
  }
  return [lindex $best 1]
}

# The inverted frame tag, taken from an inverter that the configuration's field selects already use
proc inverted_net {net prefix} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [inverted_net [[$inst findITerm Y] getNet] $prefix]
      if {$found ne ""} {
        return $found
      }
    } elseif {[string match INVx* [[$inst getMaster] getName]] && [string match $prefix* [$inst getName]]} {
      return [list $net [[$inst findITerm Y] getNet]]
    }
  }
  return ""
}

# The incremental global route starts from the database as it is, before any edit, so that only the changed nets
# get new guides and every other net keeps the guides that 1.0 was routed in. The route stage's scratch session
# routes the changed nets globally again, against the held wiring; these guides stay in the placed database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# NEW CELLS
# Flops take the names that synthesis of the patched RTL gives them, so that equivalence pairs them with its
# registers. Their flavour follows the configuration's other flops.
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set select_master [[ord::get_db] findMaster AO22x1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster OA21x2_ASAP7_75t_R]

proc new_cell {master name connections} {
  global block
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "$name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net {name} {
  global block
  set name [db_name $name]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# REFERENCE FLOPS
# Each new flop goes beside the flop of its register that is nearest to the logic it joins, and takes that flop's
# gated clock leaf and scan enable: the shadow bit beside the ring's bit 207, the copy bits beside the field
# selects, which read the inverted frame tag.
lassign [inverted_net [net frame_tag] u_config/] frame_tag_net frame_tag_inverted
if {$frame_tag_net eq ""} {
  error "no inverter of frame_tag in u_config"
}
set field_select [driver_of $frame_tag_inverted]
set ring_flop [instance {u_config_ring/ring_q[207]$_SDFF_PP0_}]
set shadow_reference [nearest_flop u_config_ring/transfer_data [location_of $ring_flop]]
set copy_references {}
foreach copy {0 1} {
  lappend copy_references [nearest_flop "u_config/g_copy\[$copy\].copy_q" [location_of $field_select]]
}

# SHADOW BIT
# Loaded on the shadow's own gated clock, as bits 0 to 206.
set ring_bit [new_net {u_config_ring/ring_q[207]}]
set transfer_bit [new_net {transfer_data[207]}]
set shadow_out [new_net {u_config_ring/transfer_data_n[207]}]
set shadow_in [new_cell $inverter_master u_config_ring/eco1_ring_bit [dict create \
  A [[$ring_flop findITerm QN] getNet] Y $ring_bit]]
set shadow [new_cell $flop_master {u_config_ring/transfer_data[207]$_DFF_P_} [dict create \
  CLK [[$shadow_reference findITerm CLK] getNet] D $ring_bit QN $shadow_out SE [[$shadow_reference findITerm SE] getNet]]]
set shadow_driver [new_cell $inverter_master u_config_ring/eco1_transfer_bit [dict create \
  A $shadow_out Y $transfer_bit]]

# CORE COPIES
# Each on its copy's gated clock
set copy_out {}
foreach copy {0 1} {
  set reference [lindex $copy_references $copy]
  set out [new_net u_config/g_copy\[$copy\].copy_n\[207\]]
  set flop [new_cell $flop_master u_config/g_copy\[$copy\].copy_q\[207\]\$_DFF_P_ [dict create \
    CLK [[$reference findITerm CLK] getNet] D $transfer_bit QN $out SE [[$reference findITerm SE] getNet]]]
  dict set copy_flops $copy $flop
  lappend copy_out $out
}

# SELECT BY FRAME TAG
# The flops give the inverted bits, so the select gives the inverted cut.
set cut_n [new_net u_config/seed_quality_cut_n]
set select [new_cell $select_master u_config/eco1_cut_select [dict create \
  A1 $frame_tag_net A2 [lindex $copy_out 1] B1 $frame_tag_inverted B2 [lindex $copy_out 0] Y $cut_n]]

# CANDIDATE TERMS
# The term joins each stream's acceptance ahead of the pT comparator. The sorter's loads of the acceptance net,
# and only those, move to the new term.
set moved_loads {}
foreach stream {a b} {
  set accept [net accept_$stream]
  set loads [module_loads $accept u_sorter/]
  if {![llength $loads]} {
    error "accept_$stream has no load in u_sorter"
  }
  set candidate [new_net u_sorter/candidate_$stream]
  set gate [new_cell $gate_master u_sorter/eco1_candidate_$stream [dict create \
    A1 $cut_n A2 [net track_$stream\[53\]] B $accept Y $candidate]]
  foreach load $loads {
    lappend moved_loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
    $load disconnect
    $load connect $candidate
  }
  dict set gates $stream $gate
}
puts "acceptance loads moved to the candidate terms: $moved_loads"

# SCAN
# Each new flop follows its reference flop in that flop's chain, ahead of the chain's next link, so the link that
# the flow built, with its hold buffer, now leaves from the new flop.
proc chain_link {flop} {
  set out [[$flop findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_buffer $inst]} {
      foreach leaf [leaf_loads [[$inst findITerm Y] getNet]] {
        if {[[$leaf getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
    }
  }
  error "[$flop getName] leads to no scan input"
}

proc splice_chain {reference flop} {
  set link [chain_link $reference]
  set reference_out [[$reference findITerm QN] getNet]
  $link disconnect
  $link connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $reference_out
  return "[$flop getName] after [$reference getName]"
}

set chains {}
lappend chains [splice_chain $shadow_reference $shadow]
foreach copy {0 1} {
  lappend chains [splice_chain [lindex $copy_references $copy] [dict get $copy_flops $copy]]
}

# PLACEMENT
# The database is filled. Each new cell goes on the nearest run of filler wide enough for it, next to the pins
# that it connects, and only the filler under it is removed. No placed cell moves.
set rows {}
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

# Runs of abutting filler in one row, as {xMin xMax}
proc filler_runs {cells} {
  set runs {}
  set start ""
  set end ""
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {[is_filler $inst] && $start ne "" && $x0 == $end} {
      set end $x1
    } elseif {[is_filler $inst]} {
      if {$start ne ""} {
        lappend runs [list $start $end]
      }
      set start $x0
      set end $x1
    } else {
      if {$start ne ""} {
        lappend runs [list $start $end]
      }
      set start ""
    }
  }
  if {$start ne ""} {
    lappend runs [list $start $end]
  }
  return $runs
}

# The mean of the centres of the nets that a cell joins, leaving out clock and scan nets and unplaced cells
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net_xs {}
    set net_ys {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced] || [[$other_inst getMaster] isBlock]} continue
      set box [$other_inst getBBox]
      lappend net_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend net_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $net_xs]} {
      lappend xs [expr {([tcl::mathfunc::min {*}$net_xs] + [tcl::mathfunc::max {*}$net_xs]) / 2}]
      lappend ys [expr {([tcl::mathfunc::min {*}$net_ys] + [tcl::mathfunc::max {*}$net_ys]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] connects to no placed cell"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# HELD WIRES
# 1.0's wiring on M1, V1 and M2 in the window where the new cells go (eco/held_shapes.py), by row. A new cell
# goes where none of it lies over the cell or within HELD_MARGIN of its sides, apart from the wires of its own
# nets, which are routed again. The wiring of every other net then stays as released.
set held_margin 40
set held_rows {}
set first_row [lindex [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]] 0]
set row_base [[$first_row getBBox] yMin]
set row_height [[$first_row getBBox] dy]
set channel [open $::env(ECO_HELD_SHAPES)]
set held_count 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line layer x0 y0 x1 y1 name
  set low [expr {$row_base + (($y0 - $row_base) / $row_height) * $row_height}]
  for {set y $low} {$y < $y1} {incr y $row_height} {
    dict lappend held_rows $y [list $x0 $x1 $name]
  }
  incr held_count
}
close $channel
if {!$held_count} {
  error "no held shapes in $::env(ECO_HELD_SHAPES)"
}

proc own_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc held_free {y x0 x1 own} {
  global held_rows held_margin
  if {![dict exists $held_rows $y]} {
    return 1
  }
  foreach shape [dict get $held_rows $y] {
    lassign $shape shape_x0 shape_x1 name
    if {$shape_x0 < $x1 + $held_margin && $shape_x1 > $x0 - $held_margin && $name ni $own} {
      return 0
    }
  }
  return 1
}

proc place_on_filler {inst target} {
  global rows row_cells held_margin row_height
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set own [own_nets $inst]
  set skipped 0
  set order {}
  dict for {y segments} $rows {
    set row [lindex $segments 0]
    lappend order [list [expr {abs($y + [[$row getBBox] dy] / 2 - $target_y)}] $y]
  }
  set best ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry distance_y y
    if {$best ne "" && $distance_y >= [lindex $best 0]} break
    if {![dict exists $row_cells $y]} continue
    foreach run [filler_runs [dict get $row_cells $y]] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} continue
      set row ""
      foreach segment [dict get $rows $y] {
        set box [$segment getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
          set row $segment
        }
      }
      if {$row eq ""} continue
      # Every site of the run, nearest to the target first, until one is clear of held wiring
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set first [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
      set positions {}
      for {set x $first} {$x + $width <= $x1} {incr x $site} {
        lappend positions [list [expr {abs($x + $width / 2 - $target_x)}] $x]
      }
      foreach position [lsort -integer -index 0 $positions] {
        lassign $position distance_x x
        set distance [expr {$distance_x + $distance_y}]
        if {$best ne "" && $distance >= [lindex $best 0]} break
        if {![held_free $y $x [expr {$x + $width}] $own]} {
          incr skipped
          continue
        }
        set best [list $distance $y $x $row]
        break
      }
    }
  }
  if {$best eq ""} {
    error "no filler run for [$inst getName]"
  }
  lassign $best distance y x row
  # The held wiring is known only inside its window.
  lassign [lmap value $::env(ECO_HELD_WINDOW) {expr {round($value * 1000)}}] window_x0 window_y0 window_x1 window_y1
  if {$x - $held_margin < $window_x0 || $x + $width + $held_margin > $window_x1 || $y < $window_y0
      || $y + $row_height > $window_y1} {
    error "[$inst getName] would go at ($x, $y), outside the window of held wiring $::env(ECO_HELD_WINDOW) um"
  }

  set kept {}
  set removed 0
  foreach cell [dict get $row_cells $y] {
    lassign $cell x0 x1 other
    if {$x0 < $x + $width && $x1 > $x} {
      odb::dbInst_destroy $other
      incr removed
    } else {
      lappend kept $cell
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend kept [list $x [expr {$x + $width}] $inst]
  dict set row_cells $y $kept
  format "%s at (%.3f, %.3f) um, %.1f um from its target, %d filler removed, %d sites under held wiring passed over" \
    [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}] $removed $skipped
}

# Flops beside their reference flops, then each gate at the middle of the nets that it joins
set placed {}
lappend placed [place_on_filler $shadow [location_of $shadow_reference]]
foreach copy {0 1} {
  lappend placed [place_on_filler [dict get $copy_flops $copy] [location_of [lindex $copy_references $copy]]]
}
foreach inst [list $shadow_in $shadow_driver $select [dict get $gates a] [dict get $gates b]] {
  lappend placed [place_on_filler $inst [connected_centre $inst]]
}

# FILL AND SUPPLY
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHANGES
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst]} continue
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
set changed {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
if {[llength $moved]} {
  error "cells moved or resized: $moved"
}

# GLOBAL ROUTE OF THE CHANGED NETS
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
save_stage $build/2_place.odb

set names [lsort [lmap net $changed {$net getName}]]
set channel [open $build/changed_nets.txt w]
puts $channel [join $names \n]
close $channel
set text "ECO 1 placement\n"
append text "cells added: [llength $added]\n  [join [lsort $added] "\n  "]\n"
append text "cells moved or resized: [llength $moved]\n"
append text "nets changed: [llength $names]\n  [join $names "\n  "]\n"
append text "placement:\n  [join $placed "\n  "]\n"
append text "scan:\n  [join $chains "\n  "]\n"
write_report 2_place.rpt $text
