read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The tile at the east end of the north row moves 8 um further east, so its channel is about 12 um wide.
set tile [$block findInst u_tile_0]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [ord::microns_to_dbu 8]}] $y
$tile setPlacementStatus FIRM
write_db $::env(FAULT_OUTPUT)
