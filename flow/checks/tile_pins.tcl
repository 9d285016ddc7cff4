source flow/checks/verdict.tcl
set check_name tile-pins-$::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT)

require_file $database "the database"
require_file $spef "the parasitics"
foreach suffix {lib rpt} {
  require_file $::env(TILE_VIEWS)/ttf_tile_[string tolower $corner].$suffix "the tile view"
}
source flow/common/tile.tcl
source flow/top/corners.tcl
source flow/top/clock_procs.tcl
source flow/top/facing.tcl

# One corner a session, so that no corner's clock arrivals mix with another's.
open_top $database [list [string tolower $corner] $corner]
set ::clock_tree_built 1
read_sdc constraints/ttf_top_func.sdc
read_spef $spef
set block [ord::get_db_block]

# Every clock net must carry extracted wires. Without them the arrivals are those of ideal wires.
set unannotated {}
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  finish FAIL "$corner: no annotation report"
}
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} continue
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $term_name] getNet]}]
  } else {
    set bterm [$block findBTerm $pin]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} {
    lappend unannotated [$net getName]
  }
}
if {[llength $unannotated]} {
  finish FAIL "$corner: [llength $unannotated] clock nets have no parasitics, such as [lindex $unannotated 0]"
}

# FACING REGISTERS
# The registers that face a tile, taken as the flow takes them, against the tile's clock pin plus the mean clock
# arrival at the tile's own registers.
set which [expr {$corner eq "SS" ? "max" : "min"}]
set insertion [tile_insertion $corner]
set facing [facing_clock_pins $block]
if {[dict size $facing] != 12} {
  finish FAIL "$corner: [dict size $facing] tiles, not 12"
}

puts [format "%-10s %8s %8s %8s %8s %10s" tile "pin+I" mean earliest latest "mean-pin"]
set worst_tile ""
set worst 0.0
dict for {tile pins} $facing {
  if {![llength $pins]} {
    finish FAIL "$corner: no register faces $tile"
  }
  set pin_arrival [expr {[arrival $tile/clk $which] + $insertion}]
  lassign [arrival_range $pins $which] earliest mean latest
  set difference [expr {$mean - $pin_arrival}]
  puts [format "%-10s %8.1f %8.1f %8.1f %8.1f %10.1f" $tile $pin_arrival $mean $earliest $latest $difference]
  if {$worst_tile eq "" || abs($difference) > abs($worst)} {
    set worst_tile $tile
    set worst $difference
  }
}
set text [format "%s: facing registers of %s %.1f ps from its clock pin plus insertion (mean), at most %.1f ps" \
  $corner $worst_tile $worst $limit]
finish [expr {abs($worst) <= $limit ? "PASS" : "FAIL"}] $text
