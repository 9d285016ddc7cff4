read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttf_tile" && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    break
  }
}
write_db $::env(FAULT_OUTPUT)
