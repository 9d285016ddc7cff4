# r14g trial, kept for the record (runs/r14_eco1.rst): detailed_route on the placed ECO database of r14f, with
# 1.0's wires kept on every net that is not listed in ROUTE_AGAIN (one name a line; the changed nets have none
# already). It is not a stage of make eco. Run from the project's root with the ECO's openroad environment:
#   env TILE_BUILD=DIR TILE_DONT_USE=... TILE_VIEWS=... MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
#     ECO_PLACED=build/eco1/2_place.odb ROUTE_AGAIN=FILE ITERS=64 OUT=DIR \
#     openroad -threads 8 -exit -no_init -no_splash eco/trials/route_on_database.tcl
source flow/common/tile.tcl
source flow/top/corners.tcl
open_top $::env(ECO_PLACED)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set names {}
set channel [open $::env(ROUTE_AGAIN)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend names $line
}
close $channel
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "r14g: $fillers fillers removed, [llength $names] nets listed, $destroyed wires destroyed"
detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter $::env(ITERS) -verbose 1
puts "r14g: violations [drt::detailed_route_num_drvs]"
write_db $::env(OUT)/3_route.odb
