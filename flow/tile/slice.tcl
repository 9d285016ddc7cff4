# COLUMN PLAN
# One column for each register field, with bit 0 in the row nearest the spine edge (the bottom edge) and each
# higher bit one row further up. A group's fields are spread evenly from left to right over its span, in the order listed,
# and a * in a field stands for an index. Spans and first rows are fractions of the core width and height.
# Data moves away from the spine: gather and four-vector unit below the store, adder and squarers above it.
# Synthesis names the register of the last store entry, which holds the seed, after the seed_entry port.
#
#   group     fields                                        span         first row
set column_plan {
  store     {u_fourvec_store/g_entry[*].entry_q
             u_fourvec_store/seed_entry}                  {0.10 0.90}  0.30
  adder     {u_mass_unit/sum_e_q u_mass_unit/sum_px_q
             u_mass_unit/sum_py_q u_mass_unit/sum_pz_q}   {0.25 0.75}  0.56
  squarer   {u_mass_unit/square_e_p1_q u_mass_unit/square_e_q
             u_mass_unit/square_px_p1_q u_mass_unit/square_px_q
             u_mass_unit/square_py_p1_q u_mass_unit/square_py_q
             u_mass_unit/square_pz_p1_q u_mass_unit/square_pz_q}  {0.10 0.90}  0.64
}

source flow/common/tile.tcl
open_stage [file join $build 4_scan.odb]
set block [ord::get_db_block]

# REGISTER FIELDS
# Each flop is named after its register and bit, as in u_mass_unit/sum_e_q[3]$_DFF_P_.
set fields {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.+)\[(\d+)\](\$\S*)?$} $name -> field bit]} {
    dict set fields $field $bit $inst
  }
}

# ROWS
set core [$block getCoreArea]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Fixed cells (taps so far) that a column must not cross, by row.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc column_is_free {x width first_row bits} {
  upvar rows rows blocked blocked
  for {set bit 0} {$bit < $bits} {incr bit} {
    set y [lindex $rows [expr {$first_row + $bit}] 0]
    if {![dict exists $blocked $y]} continue
    foreach span [dict get $blocked $y] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# PLACEMENT
set text [format "%-36s %5s %9s %9s\n" field bits "x (um)" "row"]
foreach {group patterns span first_fraction} $column_plan {
  set columns {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach field [lsort -dictionary [dict keys $fields]] {
      if {[string match $glob $field]} {
        lappend columns $field
      }
    }
  }
  if {![llength $columns]} {
    error "slice group $group matches no register"
  }

  lassign $span left right
  set first_row [expr {int($first_fraction * [llength $rows])}]
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set field [lindex $columns $index]
    set fraction [expr {[llength $columns] > 1 ? $left + ($right - $left) * $index / ([llength $columns] - 1) : ($left + $right) / 2}]
    set x [expr {[$core xMin] + round($fraction * [$core dx] / $site_width) * $site_width}]
    set bits [lsort -integer [dict keys [dict get $fields $field]]]
    if {$first_row + [lindex $bits end] >= [llength $rows]} {
      error "slice column $field runs past the top row"
    }

    # Move the whole column right, a site at a time, until it clears every tap in its rows.
    set width 0
    foreach bit $bits {
      set width [expr {max($width, [[[dict get $fields $field $bit] getMaster] getWidth])}]
    }
    while {![column_is_free $x $width $first_row [expr {[lindex $bits end] + 1}]]} {
      set x [expr {$x + $site_width}]
    }

    foreach bit $bits {
      set inst [dict get $fields $field $bit]
      set row [lindex $rows [expr {$first_row + $bit}] 1]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      odb::dbStringProperty_create $inst slice_field $field
      odb::dbIntProperty_create $inst slice_x $x
      odb::dbIntProperty_create $inst slice_row [expr {$first_row + $bit}]
    }
    append text [format "%-36s %5d %9.3f %4d-%4d\n" $field [llength $bits] [expr {$x / 1000.0}] \
      $first_row [expr {$first_row + [lindex $bits end]}]]
  }
}
write_report 5_slice.rpt $text

save_stage [file join $build 5_slice.odb]
