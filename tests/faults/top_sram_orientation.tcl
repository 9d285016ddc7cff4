read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    break
  }
}
write_db $::env(FAULT_OUTPUT)
