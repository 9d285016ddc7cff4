read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation 0 0
    break
  }
}
write_db $::env(FAULT_OUTPUT)
