read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set net [[$block findBTerm cand_valid] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 20000 40000
$encoder end
write_db $::env(FAULT_OUTPUT)
