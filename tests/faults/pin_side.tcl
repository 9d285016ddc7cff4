read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm cand_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 9}] [expr {[$die yMax] - 200}] [expr {$x + 9}] [$die yMax]
write_db $::env(FAULT_OUTPUT)
