source flow/common/tile.tcl
source flow/top/corners.tcl
source flow/top/clock_procs.tcl
source flow/top/scan_procs.tcl
open_top $build/5_scan.odb
read_sdc constraints/ttf_top_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# M5 is what the clock routes on. The platform's default clock wire is over twice as resistive.
set_wire_rc -clock -layer M5

# TILE INSERTION DELAY
set insertion_slow [tile_insertion SS]
set insertion_fast [tile_insertion FF]
puts [format "tile insertion delay: %.1f ps at SS, %.1f ps at FF" $insertion_slow $insertion_fast]

set die [$block getDieArea]
set spine_axis [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# SINK GROUPS
# The plain registers are split by position along the spine: the west strip, each tile column and the east
# strip. Each part gets a tap, so that every tree below a tap stays local. Every clock gate gets a tap of its
# own, and so does each 2 x 2 block of SRAMs, whose clock pins then stay off any macro tree.
set facing [facing_registers $block]
set columns {}
foreach inst [$block getInsts] {
  if {[master_of $inst] eq "ttf_tile"} {
    lappend columns [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set columns [lsort -real -unique $columns]

proc region {x} {
  global columns
  set index 0
  foreach edge $columns {
    if {$x < $edge + 2.0} {
      return region_$index
    }
    incr index
  }
  return region_$index
}

# GATE CLONES
# A clock gate whose registers lie in several regions is cloned, one copy a region, with the same enables.
# A single gated tree across the spine spread its registers over 240 ps. The ring's two gates are cloned too:
# their registers follow the configuration copies along the spine, and one tree each, 216 um wide, missed hold
# by 217 ps at global route.
set clones 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [clock_domain [$gate findITerm CLK]] ni {clk ring_clk}} continue
  set parts {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    dict lappend parts [region [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] $iterm
  }
  set parts [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
  foreach {part iterms} [lrange $parts 2 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$part]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$part]
    [$clone findITerm GCLK] connect $gated
    set x 0
    set y 0
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gated
      lassign [[$iterm getInst] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    $clone setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
puts "clock gate clones: $clones"

set groups {}
set tiles {}
set gates {}
set srams {}
set clock_net [$block findNet clk]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [master_of $inst]
  set box [$inst getBBox]
  if {$master eq "ttf_tile"} {
    dict set tiles [$inst getName] $iterm
  } elseif {$master eq "fakeregfile_128x64"} {
    set half [expr {[ord::dbu_to_microns [$box yMin]] > $spine_axis ? "north" : "south"}]
    dict lappend srams sram_$half $iterm
  } elseif {[is_register $inst]} {
    dict lappend groups [region [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]] $iterm
  } elseif {[is_clock_gate $inst]} {
    lappend gates $iterm
  } elseif {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
    error "clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is no register, gate, tile or SRAM"
  }
}
dict for {group iterms} $groups {
  puts "clock group $group: [llength $iterms] registers"
}
puts "clock gates on clk: [llength $gates], tiles: [dict size $tiles], SRAM blocks: [dict size $srams]"
puts "facing registers: [dict size $facing]"

# TRUNK
# The trunk runs from the clk pin along the spine axis to the east-most tile clock pin, with a buffer every
# 60 um or less.
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [$clock_pin xMax]]
set trunk_master BUFx16f_ASAP7_75t_L
set tile_master BUFx24_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L
set pad_master BUFx2_ASAP7_75t_L

set trunk_end 0.0
dict for {name iterm} $tiles {
  set trunk_end [expr {max($trunk_end, [ord::dbu_to_microns [[$iterm getBBox] xMin]])}]
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set trunk_x [expr {$pin_x + 3.0}]
set root [add_buffer clock_trunk_0 $trunk_master $clock_net $trunk_x $spine_axis]
set trunk [list [list $trunk_x [output_of $root]]]
set stages [expr {int(ceil(($trunk_end - $trunk_x) / 60.0))}]
set step [expr {($trunk_end - $trunk_x) / $stages}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {$trunk_x + $stage * $step}]
  set buffer [add_buffer clock_trunk_$stage $trunk_master [lindex $trunk end 1] $x $spine_axis]
  lappend trunk [list $x [output_of $buffer]]
}

proc nearest_trunk {x} {
  global trunk
  set best [lindex $trunk 0]
  foreach node $trunk {
    if {abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $node
    }
  }
  return [lindex $best 1]
}

# TILE CLOCK PINS
# Each tile clock pin gets a driver of its own, 3 um into the spine from the pin, fed from the trunk net
# nearest to it. The view of a tile without a tree puts the whole clock net on that pin.
set taps {}
dict for {name iterm} $tiles {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set y [expr {$y > $spine_axis ? $y - 3.0 : $y + 3.0}]
  set driver [add_buffer clock_tile_$name $tile_master [nearest_trunk $x] $x $y]
  $iterm connect [output_of $driver]
  dict set taps tile:$name $driver
}

# TAPS
# A register tap sits on the spine axis under the centre of its registers. A gate's tap sits at the gate.
set tap_nets {}
dict for {group iterms} $groups {
  set x 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  }
  set x [expr {$x / [llength $iterms]}]
  set tap [add_buffer clock_tap_$group $tap_master [nearest_trunk $x] $x $spine_axis]
  foreach iterm $iterms {
    $iterm connect [output_of $tap]
  }
  dict set taps $group $tap
  lappend tap_nets [[output_of $tap] getName]
}

set index 0
foreach iterm $gates {
  lassign [[$iterm getInst] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set tap [add_buffer clock_tap_gate_$index $tap_master [nearest_trunk $x] $x $y]
  $iterm connect [output_of $tap]
  dict set taps gate:$index $tap
  incr index
}

dict for {block_name iterms} $srams {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [ord::dbu_to_microns [$box xMax]]}]
    set y [expr {$y + [ord::dbu_to_microns [$box yMin]]}]
  }
  set x [expr {$x / [llength $iterms] + 3.0}]
  set y [expr {$y / [llength $iterms]}]
  set tap [add_buffer clock_tap_$block_name $tap_master [nearest_trunk $x] $x $y]
  foreach iterm $iterms {
    $iterm connect [output_of $tap]
  }
  dict set taps $block_name $tap
}

# The gated nets are listed too, since a net behind a clock gate gets no tree unless it is named. They are
# renamed first, because the tree builder does not find names with escaped brackets.
set ring_nets [list ring_clk]
set index 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set gated [[$inst findITerm GCLK] getNet]
  $gated rename clock_gated_$index
  incr index
  if {[clock_domain [$inst findITerm CLK]] eq "ring_clk"} {
    lappend ring_nets [$gated getName]
  } else {
    lappend tap_nets [$gated getName]
  }
}

detailed_placement

# CLOCK TREE
# No double-spaced rule on the root nets. Global routing kept dropping it from one net after another to cure
# overflow in the spine, two nets a round.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets $ring_nets] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# BALANCE
# Every tile clock pin plus the tile insertion delay, and the mean of the registers on every other tap, are
# brought to the latest of them by delay buffers in front of the taps that are short. The count for a tap is
# the one with the least error at the worse of the two corners, since a tap whose sinks scale unlike a chain of
# buffers cannot be matched at both.
set ::clock_tree_built 1
read_sdc constraints/ttf_top_func.sdc
set tap_pins {}
dict for {key tap} $taps {
  if {[string match tile:* $key]} {
    dict set tap_pins $key [list [string range $key 5 end]/clk]
  } elseif {[string match sram_* $key]} {
    dict set tap_pins $key [lmap iterm [dict get $srams $key] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
  } else {
    dict set tap_pins $key [register_clock_pins [output_of $tap]]
  }
}

proc tap_arrivals {} {
  global tap_pins insertion_slow insertion_fast
  estimate_parasitics -placement
  set arrivals {}
  dict for {key pins} $tap_pins {
    set slow [mean_arrival $pins max]
    set fast [mean_arrival $pins min]
    if {[string match tile:* $key]} {
      set slow [expr {$slow + $insertion_slow}]
      set fast [expr {$fast + $insertion_fast}]
    }
    dict set arrivals $key [list $slow $fast]
  }
  return $arrivals
}

proc set_pads {tap count} {
  global pad_master
  while {[llength [pad_chain $tap]] < $count} {
    add_pad $tap $pad_master
  }
  while {[llength [pad_chain $tap]] > $count} {
    remove_pad $tap
  }
}

proc best_count {slow fast aim_slow aim_fast delay_slow delay_fast} {
  set best 0
  set best_error 1e9
  for {set count 0} {$count < 80} {incr count} {
    set error [expr {max(abs($slow + $count * $delay_slow - $aim_slow), abs($fast + $count * $delay_fast - $aim_fast))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  return $best
}

# The delay of one buffer is measured on one tap at both corners.
set arrivals [tap_arrivals]
set probe [lindex [dict keys $taps] 0]
set_pads [dict get $taps $probe] 4
lassign [dict get [tap_arrivals] $probe] slow fast
lassign [dict get $arrivals $probe] slow_before fast_before
set delay_slow [expr {($slow - $slow_before) / 4.0}]
set delay_fast [expr {($fast - $fast_before) / 4.0}]
set_pads [dict get $taps $probe] 0
puts [format "balance: one delay buffer %.1f ps at SS, %.1f ps at FF" $delay_slow $delay_fast]

set latest ""
dict for {key value} $arrivals {
  if {$latest eq "" || [lindex $value 0] > [lindex [dict get $arrivals $latest] 0]} {
    set latest $key
  }
}
lassign [dict get $arrivals $latest] aim_slow aim_fast
for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  dict for {key value} $arrivals {
    set tap [dict get $taps $key]
    set count [llength [pad_chain $tap]]
    lassign $value slow fast
    set natural_slow [expr {$slow - $count * $delay_slow}]
    set natural_fast [expr {$fast - $count * $delay_fast}]
    set wanted [best_count $natural_slow $natural_fast $aim_slow $aim_fast $delay_slow $delay_fast]
    if {$wanted != $count} {
      set_pads $tap $wanted
      set changed 1
    }
  }
  if {!$changed} break
  set arrivals [tap_arrivals]
  lassign [dict get $arrivals $latest] aim_slow aim_fast
}
set text "tap arrivals after balancing (ps, tiles with insertion), aim $latest\n"
dict for {key value} [tap_arrivals] {
  lassign $value slow fast
  append text [format "%-24s SS %7.1f  FF %7.1f  %2d delay buffers\n" $key $slow $fast \
    [llength [pad_chain [dict get $taps $key]]]]
}
write_report 6_cts_balance.rpt $text
detailed_placement

# TIMING REPAIR
# Hold is repaired with scan_en free, so that the shift paths into SI and into the tiles' scan pins get it too.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

save_stage $build/6_cts.odb

# REPORTS
estimate_parasitics -placement
set text "[timing_summary]\n"
append text [format "tile insertion delay %.1f ps at SS, %.1f ps at FF\n" $insertion_slow $insertion_fast]
append text "facing registers [dict size $facing]\n\n"
append text "tile clock pin against its facing registers (ps)\n"
append text [format "%-10s %9s %9s %9s %9s %9s %9s\n" tile "pin+I SS" "mean SS" "spread SS" \
  "pin+I FF" "mean FF" "spread FF"]
foreach name [lsort -dictionary [dict keys $tiles]] {
  set inst [[dict get $tiles $name] getInst]
  set pins {}
  dict for {register tile} $facing {
    if {$tile eq $inst} {
      lappend pins [$register getName]/CLK
    }
  }
  if {![llength $pins]} continue
  set pin [$inst getName]/clk
  lassign [arrival_range $pins max] slow_low slow_mean slow_high
  lassign [arrival_range $pins min] fast_low fast_mean fast_high
  append text [format "%-10s %9.1f %9.1f %4.0f..%-4.0f %9.1f %9.1f %4.0f..%-4.0f\n" [$inst getName] \
    [expr {[arrival $pin max] + $insertion_slow}] $slow_mean $slow_low $slow_high \
    [expr {[arrival $pin min] + $insertion_fast}] $fast_mean $fast_low $fast_high]
}
with_output_to_variable paths {
  report_clock_skew
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
append text "\n$paths"
write_report 6_cts.rpt $text
