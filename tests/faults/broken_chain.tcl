read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $::env(FAULT_OUTPUT)
