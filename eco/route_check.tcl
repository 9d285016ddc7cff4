source flow/common/tile.tcl
read_db $build/3_route_candidate.odb
read_guides $build/3_route_candidate.guide
set block [ord::get_db_block]
set channel [open $build/3_route_attempts.txt]
set attempt [regexp -all {in the scratch route} [read $channel]]
close $channel

# CHECK ON THE WHOLE DATABASE
# The scratch route sees the held wires only as fixed shapes, and the router checks no rule between two fixed
# shapes, such as a held wire over a new cell. Its first pass over the whole database, with every net as it is,
# reports every violation. The database of that pass is not kept.
set report $build/reports/3_route_check_$attempt.rpt
detailed_route -output_drc $report -droute_end_iter 0 -verbose 0
set violations [drt::detailed_route_num_drvs]

set channel [open $build/changed_nets.txt]
set routed [split [string trim [read $channel]] \n]
close $channel
set channel [open eco/route_again.txt]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend routed [string map {[ \\[ ] \\]} [string trim $line]]
  }
}
close $channel
if {[file exists $build/3_route_released.txt]} {
  set channel [open $build/3_route_released.txt]
  lappend routed {*}[split [string trim [read $channel]] \n]
  close $channel
}

set named {}
set channel [open $report]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni $routed && $name ni $named} {
        lappend named $name
      }
    }
  }
}
close $channel

set channel [open $build/3_route_attempts.txt a]
puts $channel "attempt $attempt: $violations violations on the whole database, [llength $named] held nets named"
close $channel
puts "route check: $violations violations, held nets named: $named"
if {!$violations} {
  file rename -force $build/3_route_candidate.odb $build/3_route.odb
  set channel [open $build/3_route.rpt w]
  puts $channel "ECO 1 route: [llength $routed] nets routed again in a scratch session, every other net held, 0 violations on the whole database"
  puts -nonewline $channel [read [set attempts [open $build/3_route_attempts.txt]]]
  close $attempts
  close $channel
  exit 0
}
if {![llength $named]} {
  error "$violations violations among the nets routed again, see $report"
}
set channel [open $build/3_route_released.txt a]
puts $channel [join $named \n]
close $channel
exit 3
