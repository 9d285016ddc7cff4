read_db $::env(FAULT_INPUT)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
set block [ord::get_db_block]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_128x64] u_misplaced_sram]
$sram setOrient MY
$sram setLocation 1001 -500
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUTPUT)
