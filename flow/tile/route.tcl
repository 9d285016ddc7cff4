source flow/common/tile.tcl
open_stage [file join $build 9_groute.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(TILE_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
set drc_report [file join $build 10_route_drc.rpt]
set route_options [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The technology LEF has no antenna rules, so a round of repair and routing runs only if the check finds one.
set antenna_nets [check_antennas]
if {$antenna_nets} {
  repair_antennas
  detailed_route {*}$route_options
  set antenna_nets [check_antennas]
}

# REPORT
# Each marker in the router's report starts with a line "violation type: RULE".
set violations {}
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
  if {[regexp {violation type:\s*(.*\S)} $line -> rule]} {
    dict incr violations $rule
  }
}
close $channel

set count 0
set text ""
dict for {rule number} $violations {
  append text [format "  %-40s %6d\n" $rule $number]
  incr count $number
}
set text "router violations $count\n$text"
append text "antenna nets $antenna_nets\n"
append text "[peak_memory]\n"
write_report 10_route.rpt $text

save_stage [file join $build 10_route.odb]
