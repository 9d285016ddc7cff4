read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# NORTH ROW
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttf_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set edges [lsort -integer -index 0 $edges]
set x [lindex $edges 0 1]
set y [lindex $edges 0 2]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation $x $y
    break
  }
}
write_db $::env(FAULT_OUTPUT)
