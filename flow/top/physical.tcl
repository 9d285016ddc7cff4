source flow/common/tile.tcl
read_db $build/final.odb
set block [ord::get_db_block]

# CELLS AND VT SHARE
# Fill and taps are left out of the cell count, and macros (tiles and SRAMs) too.
set cells 0
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
    error "no threshold voltage in the name of [$master getName]"
  }
  dict incr counts $vt
  incr cells
}
set text "cells $cells (LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL])\n"
append text [format "SLVT share %.1f%% (limit 32%%)\n" [expr {100.0 * [dict get $counts SL] / $cells}]]
append text [format "utilization %.1f%% of the core with macros\n" [expr {100 * [utilization $block]}]]

# CHANNELS
# The widths between neighbouring tiles in each row, and the spine between the rows.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ttf_tile"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set widths {}
foreach y [dict keys $rows] {
  set boxes [lsort -integer -index 0 [dict get $rows $y]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend widths [ord::dbu_to_microns [expr {[lindex $boxes $i 0] - [lindex $boxes $i-1 1]}]]
  }
}
set widths [lsort -real $widths]
append text [format "channels between tiles %.2f to %.2f um (limit 10 um), %d channels\n" \
  [lindex $widths 0] [lindex $widths end] [llength $widths]]
lassign [lsort -integer [dict keys $rows]] south north
set spine [ord::dbu_to_microns [expr {$north - [lindex [dict get $rows $south] 0 3]}]]
append text [format "spine between the rows %.2f um\n" $spine]

# ROUTER DRC
set drc_report $build/reports/[file tail $::env(TOP_ROUTED)]_drc.rpt
if {![file exists $drc_report]} {
  error "no router DRC report $drc_report"
}
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
append text "router DRC markers $markers\n"

# ANTENNAS
set antenna_nets [check_antennas]
append text "antenna violations: $antenna_nets nets (the technology LEF has no antenna rules)\n"

write_report reports/final_physical.rpt $text
