source flow/common/tile.tcl
source flow/top/corners.tcl
set corner $::env(ECO_CORNER)
set side [dict get {SS max FF min} $corner]

# One corner a session, so that no corner's clock arrivals mix with another's.
open_top $::env(ECO_DB) [list [string tolower $corner] $corner]
set ::clock_tree_built 1
read_sdc constraints/ttf_top_func.sdc
read_spef $::env(ECO_SPEF)

# ENDPOINTS OF THE CHANGE
# The pair stage takes the acceptance term, the insertion array follows it, and bit 53 of each stream is written
# into four SRAMs.
set groups {
  "sorter pair stage" {u_sorter/first_q*/D u_sorter/second_q*/D u_sorter/first_valid_q*/D u_sorter/second_valid_q*/D}
  "sorter insertion" {u_sorter/entry_q*/D u_sorter/entry_one*/D u_sorter/valid_q*/D}
}
foreach {stream sectors} {A {0 1 2 3} B {4 5 6 7}} {
  set pins {}
  foreach sram [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    if {[regexp {g_sector\[(\d)\]} [get_full_name $sram] -> sector] && $sector in $sectors} {
      lappend pins {*}[get_pins -of_objects $sram -filter {name == wdata_in[53]}]
    }
  }
  lappend groups "SRAM write data, stream $stream" $pins
}

set text [format "%s at %s\n" [expr {$side eq "max" ? "setup" : "hold"}] $corner]
foreach {name patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    error "no endpoint in group '$name'"
  }
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  set path [lindex $paths 0]
  append text [format "%-28s %5d pins  worst %7.1f ps  at %s\n" $name [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# PATHS THROUGH THE NETS THAT GAIN A LOAD OR A GATE
foreach net {accept_a accept_b {track_a[53]} {track_b[53]} frame_tag} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1]
  set path [lindex $paths 0]
  append text [format "through %-20s worst %7.1f ps  at %s\n" $net \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set channel [open $::env(ECO_REPORT) w]
puts -nonewline $channel $text
close $channel
puts $text
