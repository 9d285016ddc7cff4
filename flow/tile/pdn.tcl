source flow/common/tile.tcl
open_stage [file join $build 2_floorplan.odb]
set block [ord::get_db_block]

# TAPS
tapcell -distance $::env(TILE_TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# The M7 straps are the supply pins that the top's M8 straps land on.
set strap_pitch $::env(TILE_STRAP_PITCH)
define_pdn_grid -name tile -pins M7
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width $::env(TILE_PIN_STRAP_WIDTH) -spacing 0.544 \
  -pitch $::env(TILE_PIN_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# V6 cuts at pdngen's own pitch stand 34 nm apart, and the DRC deck wants 45 nm.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# REPORT
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    incr taps
  }
}
set text "tap cells      $taps\n"
foreach name {VDD VSS} {
  set straps 0
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr straps [llength [$bpin getBoxes]]
    }
  }
  append text "$name pin straps [format %3d $straps] on M7\n"
}
write_report 3_pdn.rpt $text

save_stage [file join $build 3_pdn.odb]
