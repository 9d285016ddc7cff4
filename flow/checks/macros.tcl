source flow/checks/check.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
note "[llength $macros] macros in [$block getName]"

# PLACEMENT
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ([microns $x], [microns $y]) is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned [$inst getOrient], across its layers' directions"
  }
}

# OVERLAPS
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [[lindex $macros $i] getName] and [$other getName] overlap"
    }
  }
}

finish macros
