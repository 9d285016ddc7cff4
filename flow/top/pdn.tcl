source flow/common/tile.tcl
read_db $build/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL AND TOP GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pairs stand 2.7 um apart, one of them in the middle of the channel between the SRAM columns, so that no
# rail runs more than 1.35 um to a via stack. A clock tap buffer 2.4 um from the strap lost 15 mV on its rail.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.46

# This offset keeps M6 out of the 1 um margin above and below the tiles' obstructions. A strap there has no M7
# to reach, and with the denser M8 pdngen finds no room to patch it (PDN-0179).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.073
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7

# M8 and M9 carry no signals, so both rails take 1.6 um straps every 5.4 um, 1.1 um apart. The M8 offset puts
# a strap of each rail within 1.7 um of the middle of every tile supply pin, where the IR solver draws the
# tile's current.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.1 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules, so these two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -macro -cells ttf_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAMS
# The halo matches the rows that tapcell cut, so that every row beside an SRAM keeps its rails.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 1.08 2 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save_stage $build/3_pdn.odb
