# Compares every register that slice.tcl placed with the slot it was given. A register is in its column while
# its left edge is less than its own width from the column's, and on its row within the tolerance.
proc slice_report {block tolerance_rows} {
  set rows [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
  set columns {}
  set misses {}
  set count 0
  foreach inst [$block getInsts] {
    set field [odb::dbStringProperty_find $inst slice_field]
    if {$field eq "NULL"} continue
    incr count
    set field [$field getValue]
    set slot_x [[odb::dbIntProperty_find $inst slice_x] getValue]
    set slot_row [[odb::dbIntProperty_find $inst slice_row] getValue]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set row [lsearch -exact -integer $rows $y]
    set row_offset [expr {abs($row - $slot_row)}]
    set x_offset [expr {abs($x - $slot_x)}]
    if {![dict exists $columns $field]} {
      dict set columns $field {registers 0 worst_rows 0 worst_x 0}
    }
    dict with columns $field {
      incr registers
      set worst_rows [expr {max($worst_rows, $row_offset)}]
      set worst_x [expr {max($worst_x, $x_offset)}]
    }
    if {$row < 0 || $row_offset > $tolerance_rows || $x_offset >= [[$inst getMaster] getWidth]} {
      lappend misses [format "%s at (%.3f, %.3f) um, slot row %d, x %.3f um" [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $slot_row [expr {$slot_x / 1000.0}]]
    }
  }

  set text [format "%-36s %9s %12s %12s\n" field registers "rows off" "x off (um)"]
  foreach field [lsort -dictionary [dict keys $columns]] {
    dict with columns $field {
      append text [format "%-36s %9d %12d %12.3f\n" $field $registers $worst_rows [expr {$worst_x / 1000.0}]]
    }
  }
  foreach miss $misses {
    append text "out of place: $miss\n"
  }
  if {!$count} {
    append text "slice placement: no scripted register found\n"
  } elseif {[llength $misses]} {
    append text "slice placement: [llength $misses] of $count registers out of place\n"
  } else {
    append text "slice placement: clean, $count registers within $tolerance_rows rows of their slots\n"
  }
  return $text
}
