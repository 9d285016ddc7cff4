source flow/common/tile.tcl
read_netlist $::env(TILE_NETLIST)
set block [ord::get_db_block]
mark_synchronizers $block $::env(TILE_NETLIST)

# COUNT BY MODULE
set modules {}
set vt_counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set module [expr {[string first / [$inst getName]] > 0 ? [lindex [split [$inst getName] /] 0] : "(tile level)"}]
  if {![dict exists $modules $module]} {
    dict set modules $module {cells 0 flops 0 area 0.0}
  }
  dict with modules $module {
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr vt_counts $vt
}

# REPORT
set total {cells 0 flops 0 area 0.0}
set text [format "%-24s %8s %8s %12s\n" module cells flops "area (um2)"]
foreach module [lsort [dict keys $modules]] {
  dict with modules $module {
    append text [format "%-24s %8d %8d %12.1f\n" $module $cells $flops $area]
    dict incr total cells $cells
    dict incr total flops $flops
    dict set total area [expr {[dict get $total area] + $area}]
  }
}
dict with total {
  append text [format "%-24s %8d %8d %12.1f\n\n" total $cells $flops $area]
}
append text [format "cell area with scan flops %12.1f um2\n" [scan_cell_area $block]]
foreach vt {L R SL} {
  append text [format "%-4s cells %8d %6.1f%%\n" ${vt}VT [dict get $vt_counts $vt] \
    [expr {100.0 * [dict get $vt_counts $vt] / [dict get $total cells]}]]
}
write_report 1_synth_cells.rpt $text
