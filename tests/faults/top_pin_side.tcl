read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm tau_last] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$die xMin] [expr {$y - 9}] [expr {[$die xMin] + 200}] [expr {$y + 9}]
write_db $::env(FAULT_OUTPUT)
