set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
set chip [odb::dbChip_create [ord::get_db]]
set block [odb::dbBlock_create $chip ttf_top]
$block setDefUnits 1000
initialize_floorplan -site asap7sc7p5t -die_area {0 0 200 100} -core_area {1.08 1.08 198.92 98.92}
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_128x64] u_sram_0]
$sram setOrient R0
$sram setLocation 10000 10000
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUTPUT)
