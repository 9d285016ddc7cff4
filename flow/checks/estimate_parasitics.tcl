set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach liberty [split [string trim $::env(CHECK_LIBERTY)]] {
  read_liberty $liberty
}
read_db $::env(CHECK_DATABASE)
source $platform/setRC.tcl

# The placed database stands in for a whole run: wires are estimated from the placement.
set name [[ord::get_db_block] getName]
estimate_parasitics -placement -spef_file $::env(CHECK_OUTPUT)/$name.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_OUTPUT)/$name.v
