source flow/common/tile.tcl
source flow/top/corners.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set name ttf_top_[string tolower $corner]

# TOP DATABASE
# One corner a session. With several loaded, the fast view would take the slow corner's clock arrivals.
open_top $::env(HANDOFF_DB) [list [string tolower $corner] $corner]
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
# The view is written without input drivers, because write_timing_model would count the driver into every arc.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/ttf_top_func.sdc
write_timing_model -library_name $name -cell_name ttf_top $out/$name.lib

# ABSTRACT
# The bumps land on the M9 straps, so the straps become the supply pins of the abstract and M9 is left open.
# M1 to M8 are obstructed over the whole outline. Only the session's copy of the database is changed.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] eq "M9"} {
            odb::dbSBox_destroy $box
          }
        } elseif {[[$box getTechLayer] getName] eq "M9"} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          $pin setPlacementStatus FIRM
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/ttf_top.lef
}

# REPORT
set text "ttf_top $corner, sign-off parasitics, propagated clock, no input driver\n"
foreach clock {clk ring_clk} {
  append text [format "%-9s" $clock] [string map [list default [string tolower $corner]] [clock_arrival_summary $clock]]
}
set groups {"tau outputs" tau_* "ring outputs" {ring_data_out ring_busy} "scan outputs" scan_out*}
foreach {label pattern} $groups {
  set late {}
  set early {}
  foreach port [get_ports $pattern] {
    lappend late [sta::time_sta_ui [[[lindex [find_timing_paths -to $port -path_delay max] 0] path] arrival]]
    lappend early [sta::time_sta_ui [[[lindex [find_timing_paths -to $port -path_delay min] 0] path] arrival]]
  }
  append text [format "%-12s clock to output %7.1f to %7.1f ps (late), %7.1f to %7.1f ps (early), %d pins\n" \
    $label [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $late]]
}
set channel [open $out/$name.rpt w]
puts -nonewline $channel $text
close $channel
puts $text
