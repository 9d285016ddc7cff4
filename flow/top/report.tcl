source flow/common/tile.tcl
source flow/top/corners.tcl
source flow/top/clock_procs.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)

# One corner a session, so that no corner's clock arrivals mix with another's.
open_top $build/final.odb [list [string tolower $corner] $corner]
set ::clock_tree_built 1
read_sdc constraints/ttf_top_$mode.sdc
read_spef $build/final.spef
set block [ord::get_db_block]

# TIMING
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set text [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps\n" $mode $corner \
  $worst_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  $worst_hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
with_output_to_variable electrical {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violators 0
foreach line [split $electrical \n] {
  if {[regexp {\(VIOLATED\)} $line]} {
    incr violators
  }
}
append text "slew, capacitance and fanout violators: $violators\n"

# TILE CLOCK PINS
# Each tile pin plus the tile insertion delay against the registers that face that tile.
if {$mode eq "func"} {
  set which [expr {$corner eq "SS" ? "max" : "min"}]
  set insertion [tile_insertion $corner]
  append text [format "\ntile clock pin against its facing registers at %s (ps, insertion %.1f)\n" $corner $insertion]
  append text [format "%-10s %8s %8s %8s %8s %8s\n" tile "pin+I" mean earliest latest "worst"]
  set facing [facing_registers $block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[master_of $inst] eq "ttf_tile"} {
      dict set tiles [$inst getName] $inst
    }
  }
  foreach name [lsort -dictionary [dict keys $tiles]] {
    set inst [dict get $tiles $name]
    set pins {}
    dict for {register tile} $facing {
      if {$tile eq $inst} {
        lappend pins [$register getName]/CLK
      }
    }
    set pin_arrival [expr {[arrival $name/clk $which] + $insertion}]
    lassign [arrival_range $pins $which] earliest mean latest
    set worst [expr {max(abs($earliest - $pin_arrival), abs($latest - $pin_arrival))}]
    append text [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f\n" $name $pin_arrival $mean $earliest $latest $worst]
  }
}

with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
append text "\n$electrical\n$paths"
write_report reports/final_${mode}_[string tolower $corner].rpt $text
