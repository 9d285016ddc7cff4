read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
    foreach {pin net} $connections {
      [$plain findITerm $pin] connect $net
    }
    break
  }
}
write_db $::env(FAULT_OUTPUT)
