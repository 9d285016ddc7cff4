# ECO 1 ROUTE CHECK
# The router's rule checker over the extent of the new wires (3_route_check_box.txt), every net as it is. The
# scratch route saw the held wires only as fixed shapes, against which it checks neither corner spacing nor
# end-of-line keep-out. Over such a box the checker also gives markers in 1.0's own routed top (at the box's edges
# and where its tiles cut wires), which sign-off's whole run does not. So it runs twice an attempt: with
# ECO_CHECK_RELEASED=1 on 1.0's database (ECO_START), then on the candidate, where only markers that 1.0 did not
# give count. Each of those between a routed net and a held one becomes a keep-out for the routed nets in the next
# attempt (exit 3), and the held net keeps its released wire. A new marker that names no routed net, or lies on a
# cut layer, fails the stage.
source flow/common/tile.tcl
set channel [open $build/3_route_attempts.txt]
set attempt [regexp -all {in the scratch route} [read $channel]]
close $channel
set channel [open $build/3_route_check_box.txt]
set box [string trim [read $channel]]
close $channel
set channel [open $build/changed_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel

# Markers as {type layer x0 y0 x1 y1 sources}
proc read_markers {report} {
  set markers {}
  set type ""
  set sources {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type:\s*(.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
      set sources [lsort [split [string trim $text] " "]]
    } elseif {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list [string trim $type] $layer $x0 $y0 $x1 $y1 $sources]
    }
  }
  close $channel
  return $markers
}

proc check {odb report} {
  global box
  read_db $odb
  set block [ord::get_db_block]
  drt::check_drc -box $box -output_file $report -marker_name eco_check
  set count [[$block findMarkerCategory eco_check] getMarkerCount]
  set markers [read_markers $report]
  if {[llength $markers] != $count} {
    error "$count markers, but [llength $markers] read from $report"
  }
  return $markers
}

set released_report $build/reports/3_route_check_released_$attempt.rpt
if {[info exists ::env(ECO_CHECK_RELEASED)]} {
  set markers [check $::env(ECO_START) $released_report]
  puts "route check: [llength $markers] markers in 1.0's routed top over the same box"
  exit 0
}
set released [read_markers $released_report]
set markers [check $build/3_route_candidate.odb $build/reports/3_route_check_$attempt.rpt]

set keepout_margin 40
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set keepouts {}
set unexplained {}
set new 0
foreach marker $markers {
  if {$marker in $released} continue
  incr new
  lassign $marker type layer x0 y0 x1 y1 sources
  set own {}
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && $name in $routed} {
      lappend own $name
    }
  }
  set layer_object [$tech findLayer $layer]
  if {![llength $own] || $layer_object eq "NULL" || [$layer_object getType] ne "ROUTING"} {
    lappend unexplained "$type on $layer at ($x0, $y0): $sources"
    continue
  }
  lappend keepouts [list $layer \
    [expr {round($x0 * $units) - $keepout_margin}] [expr {round($y0 * $units) - $keepout_margin}] \
    [expr {round($x1 * $units) + $keepout_margin}] [expr {round($y1 * $units) + $keepout_margin}]]
}

set channel [open $build/3_route_attempts.txt a]
puts $channel "attempt $attempt: [llength $markers] markers in the rule check of the candidate, [llength $released]\
  in 1.0's over the same box, $new new, [llength $keepouts] keep-outs"
close $channel
puts "route check: $new new markers, [llength $keepouts] become keep-outs, [llength $unexplained] name no routed net"
if {[llength $unexplained]} {
  error "new markers that name no routed net or lie on a cut layer:\n  [join $unexplained "\n  "]"
}
if {!$new} {
  file rename -force $build/3_route_candidate.odb $build/3_route.odb
  set channel [open $build/3_route.rpt w]
  puts $channel "ECO 1 route: [llength $routed] changed nets routed in a scratch session, every other net held as\
    released, no marker over [lmap value $box {expr {$value / double($units)}}] um that 1.0 does not give"
  puts -nonewline $channel [read [set attempts [open $build/3_route_attempts.txt]]]
  close $attempts
  close $channel
  exit 0
}
set channel [open $build/3_route_keepouts.txt a]
foreach keepout $keepouts {
  puts $channel $keepout
}
close $channel
exit 3
