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
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# REGIONS
# The west strip, the six tile columns and the east strip, each with a leaf of the clock tree. A column's
# region reaches to the middle of the channels beside it.
set column_edges {}
foreach inst [$block getInsts] {
  if {[master_of $inst] eq "ttf_tile"} {
    set box [$inst getBBox]
    dict set column_edges [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }
}
set columns [lsort -real -stride 2 -index 0 $column_edges]
if {[llength $columns] != 12} {
  error "expected six tile columns, found [expr {[llength $columns] / 2}]"
}

proc region {x} {
  global columns
  set index 0
  foreach {left right} $columns {
    if {$x < $left - 2.0} {
      return region_$index
    }
    incr index
    if {$x < $right + 2.0} {
      return region_$index
    }
  }
  return region_[expr {$index + 1}]
}

proc centre_x {box} {
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

set facing [facing_registers $block]

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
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
    dict lappend parts [region [centre_x [[$iterm getInst] getBBox]]] $iterm
  }
  set parts [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
  foreach {part iterms} [lrange $parts 2 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$part]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$part]
    [$clone findITerm GCLK] connect $gated
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $gated
    }
    $clone setLocation {*}[centroid $iterms]
    $clone setPlacementStatus PLACED
    incr clones
  }

  # The gate itself moves to the registers it keeps, so that its tree does not start across the spine.
  if {[llength $parts]} {
    $gate setLocation {*}[centroid [lindex $parts 1]]
  }
}
global_connect
puts "clock gate clones: $clones"

# SINK GROUPS
# Registers are grouped by region. Those that face a tile of their own column get a group for that tile, so
# that their tap can be matched to the tile's clock pin. The arbiter's registers share one tap wherever they
# lie: with region taps its history register was clocked 98 ps after the register it feeds. The west strip
# holds a third of the registers and is split at the spine axis.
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
    set group [region [centre_x $box]]
    if {[string match u_arbiter/* [$inst getName]]} {
      set group arbiter
    } elseif {[dict exists $facing $inst]} {
      set tile [dict get $facing $inst]
      if {[region [centre_x [$tile getBBox]]] eq $group} {
        set group ${group}_[$tile getName]
      }
    } elseif {$group eq "region_0"} {
      append group [expr {[ord::dbu_to_microns [$box yMin]] > $spine_axis ? "_north" : "_south"}]
    }
    dict lappend groups $group $iterm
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

# TREE
# A run from the clk pin to the middle of the spine, then a balanced binary tree along the spine axis to the
# eight region leaves. Every node sits midway between its two children, and both branches of a node have the
# same number of buffers, at most 80 um apart. The single trunk of r10 fed every tap from the nearest point of
# a line that ended at the east tile, so that all taps waited for the east end (about 620 ps at SS).
set clock_pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [ord::dbu_to_microns [$clock_pin xMax]]
set tree_master BUFx16f_ASAP7_75t_L
set tile_master BUFx24_ASAP7_75t_L
set tap_master BUFx12f_ASAP7_75t_L
set pad_masters {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set tree_span 80.0

foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

set leaves {}
lappend leaves [list region_0 [expr {($core_left + [lindex $columns 0]) / 2}]]
set index 1
foreach {left right} $columns {
  lappend leaves [list region_$index [expr {($left + $right) / 2}]]
  incr index
}
lappend leaves [list region_$index [expr {([lindex $columns end] + $core_right) / 2}]]

proc node_x {leaves} {
  if {[llength $leaves] == 1} {
    return [lindex $leaves 0 1]
  }
  set half [expr {[llength $leaves] / 2}]
  expr {([node_x [lrange $leaves 0 $half-1]] + [node_x [lrange $leaves $half end]]) / 2}
}

proc run_to {name net from_x to_x stages} {
  global tree_master spine_axis
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set net [output_of [add_buffer ${name}_$stage $tree_master $net $x $spine_axis]]
  }
  return $net
}

proc build_tree {name net x leaves} {
  global tree_span leaf_nets pair_nets
  if {[llength $leaves] == 1} {
    dict set leaf_nets [lindex $leaves 0 0] $net
    return
  }
  if {[llength $leaves] == 2} {
    foreach leaf $leaves {
      dict set pair_nets [lindex $leaf 0] $net
    }
  }
  set half [expr {[llength $leaves] / 2}]
  set low [lrange $leaves 0 $half-1]
  set high [lrange $leaves $half end]
  set low_x [node_x $low]
  set high_x [node_x $high]
  set stages [expr {max(1, int(ceil(max(abs($low_x - $x), abs($high_x - $x)) / $tree_span)))}]
  build_tree ${name}0 [run_to ${name}0 $net $x $low_x $stages] $low_x $low
  build_tree ${name}1 [run_to ${name}1 $net $x $high_x $stages] $high_x $high
}

set root_x [node_x $leaves]
set trunk_x [expr {$pin_x + 3.0}]
set trunk_net [output_of [add_buffer clock_trunk_0 $tree_master $clock_net $trunk_x $spine_axis]]
set trunk_net [run_to clock_trunk $trunk_net $trunk_x $root_x \
  [expr {max(1, int(ceil(($root_x - $trunk_x) / $tree_span)))}]]
set leaf_nets {}
set pair_nets {}
build_tree clock_tree_ $trunk_net $root_x $leaves
foreach leaf $leaves {
  puts [format "clock leaf %s at x %.1f um" {*}$leaf]
}

proc leaf_net {x} {
  global leaf_nets
  dict get $leaf_nets [region $x]
}

# TILE CLOCK PINS
# Each tile clock pin gets a driver of its own, 3 um into the spine from the pin. It is fed one level above
# its column's leaf, since the tile's own tree adds 189 ps at SS and the registers that face it would otherwise
# need that much more delay in front of their taps. The view of a tile without a tree puts the whole clock net
# on that pin.
set taps {}
dict for {name iterm} $tiles {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set y [expr {$y > $spine_axis ? $y - 3.0 : $y + 3.0}]
  set driver [add_buffer clock_tile_$name $tile_master [dict get $pair_nets [region $x]] $x $y]
  $iterm connect [output_of $driver]
  dict set taps tile:$name $driver
}

# TAPS
# A register tap sits at the centre of its registers, and a gate's tap at the gate.
set tap_nets {}
dict for {group iterms} $groups {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [centre_x $box]}]
    set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set tap [add_buffer clock_tap_$group $tap_master [leaf_net $x] $x $y]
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
  set tap [add_buffer clock_tap_gate_$index $tap_master [leaf_net $x] $x $y]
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
  set tap [add_buffer clock_tap_$block_name $tap_master [leaf_net $x] $x $y]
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
# brought to the latest of them by delay buffers in front of the taps that are short. The tile's insertion
# grows less from FF to SS than a chain of buffers does, so a chain of one Vt cannot meet a tile at both
# corners: each tap takes the mix of LVT and SLVT buffers with the least error at the worse corner.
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

# Arrivals are read on legal positions: a chain of delay buffers legalized after the last reading left the
# facing registers 5 to 12 ps later than balanced.
proc tap_arrivals {} {
  global tap_pins insertion_slow insertion_fast
  detailed_placement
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

proc pad_mix {tap} {
  global pad_masters
  set mix {}
  foreach master_name $pad_masters {
    dict set mix $master_name 0
  }
  foreach pad [pad_chain $tap] {
    dict incr mix [master_of $pad]
  }
  dict values $mix
}

proc set_pads {tap mix} {
  global pad_masters
  while {[remove_pad $tap]} {}
  foreach master_name $pad_masters count $mix {
    for {set pad 0} {$pad < $count} {incr pad} {
      add_pad $tap $master_name
    }
  }
}

proc pad_delay {mix corner} {
  global pad_delays
  set total 0.0
  foreach count $mix delay [dict get $pad_delays $corner] {
    set total [expr {$total + $count * $delay}]
  }
  return $total
}

proc best_mix {slow fast aim_slow aim_fast} {
  set best {0 0}
  set best_error 1e9
  for {set low 0} {$low <= 24} {incr low} {
    for {set high 0} {$high <= 24} {incr high} {
      set mix [list $low $high]
      set error [expr {max(abs($slow + [pad_delay $mix slow] - $aim_slow),
                           abs($fast + [pad_delay $mix fast] - $aim_fast))}]
      if {$error < $best_error - 0.5} {
        set best $mix
        set best_error $error
      }
    }
  }
  return $best
}

# The delay of one buffer of each kind is measured on one tap at both corners.
set arrivals [tap_arrivals]
set probe [lindex [dict keys $taps] 0]
lassign [dict get $arrivals $probe] slow_before fast_before
set pad_delays {slow {} fast {}}
foreach master_name $pad_masters {
  set mix [lmap other $pad_masters {expr {$other eq $master_name ? 4 : 0}}]
  set_pads [dict get $taps $probe] $mix
  lassign [dict get [tap_arrivals] $probe] slow fast
  dict lappend pad_delays slow [expr {($slow - $slow_before) / 4.0}]
  dict lappend pad_delays fast [expr {($fast - $fast_before) / 4.0}]
  puts [format "balance: one %s %.1f ps at SS, %.1f ps at FF" $master_name \
    [lindex [dict get $pad_delays slow] end] [lindex [dict get $pad_delays fast] end]]
}
set_pads [dict get $taps $probe] {0 0}

set latest ""
dict for {key value} $arrivals {
  if {$latest eq "" || [lindex $value 0] > [lindex [dict get $arrivals $latest] 0]} {
    set latest $key
  }
}

# The registers that face a tile aim at that tile's pin plus its insertion, and every other tap at the latest.
proc aim {key} {
  global arrivals latest
  if {[regexp {^region_\d+_(u_tile_\d+)$} $key -> tile]} {
    return [dict get $arrivals tile:$tile]
  }
  dict get $arrivals $latest
}

for {set pass 0} {$pass < 3} {incr pass} {
  set changed 0
  dict for {key value} $arrivals {
    set tap [dict get $taps $key]
    set mix [pad_mix $tap]
    lassign $value slow fast
    set natural_slow [expr {$slow - [pad_delay $mix slow]}]
    set natural_fast [expr {$fast - [pad_delay $mix fast]}]
    set wanted [best_mix $natural_slow $natural_fast {*}[aim $key]]
    if {$wanted ne $mix} {
      set_pads $tap $wanted
      set changed 1
    }
  }
  if {!$changed} break
  set arrivals [tap_arrivals]
}
set text "tap arrivals after balancing (ps, tiles with insertion), aim $latest\n"
dict for {key value} [tap_arrivals] {
  lassign $value slow fast
  append text [format "%-28s SS %7.1f  FF %7.1f  delay buffers LVT %2d SLVT %2d\n" $key $slow $fast \
    {*}[pad_mix [dict get $taps $key]]]
}
write_report 6_cts_balance.rpt $text
detailed_placement

# TIMING REPAIR
# The gate clones share their enables and scan_mode with the original gate, so those nets are buffered again.
# Hold is repaired with scan_en free, so that the shift paths into SI and into the tiles' scan pins get it too.
estimate_parasitics -placement
set_max_fanout 20 [current_design]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length 80 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
