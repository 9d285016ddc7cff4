read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
foreach bterm [[$block findNet VDD] getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
write_db $::env(FAULT_OUTPUT)
