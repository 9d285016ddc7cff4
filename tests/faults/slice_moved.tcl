read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The first register that the slice script placed moves three rows up, one row past the tolerance.
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst slice_field] ne "NULL"} {
    lassign [$inst getLocation] x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 3 * $row_height}]
    $inst setPlacementStatus $status
    break
  }
}
write_db $::env(FAULT_OUTPUT)
