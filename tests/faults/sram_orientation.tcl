set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
set chip [odb::dbChip_create [ord::get_db] [ord::get_db_tech]]
set block [odb::dbBlock_create $chip ttf_top]
$block setDieArea [odb::new_Rect 0 0 200000 100000]
$block setCoreArea [odb::new_Rect 1080 1080 198920 98280]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
for {set row 0} {$row < 360} {incr row} {
  odb::dbRow_create $block ROW_$row $site 1080 [expr {1080 + 270 * $row}] R0 HORIZONTAL 3600 54
}
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_128x64] u_sram_0]
$sram setOrient R0
$sram setLocation 10000 10000
$sram setPlacementStatus FIRM
write_db $::env(FAULT_OUTPUT)
