source flow/checks/verdict.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set check_name "flat timing $mode $corner"

require_file $::env(CHECK_TOP_NETLIST) "the top netlist"
require_file $::env(CHECK_TILE_NETLIST) "the tile netlist"
require_file $::env(CHECK_TOP_SPEF) "the top parasitics"
require_file $::env(CHECK_TILE_SPEF) "the tile parasitics"
require_file $sdc "the constraints"
if {$corner ni {SS FF}} {
  finish FAIL "no corner named $corner"
}

# LIBRARIES
# One corner a session. The SRAM has only its typical view, which the SDC derates.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS
# The tile is read as its netlist, not as its Liberty view, so every path across a tile pin is timed flat.
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design ttf_top
set tiles [get_cells -quiet -filter "ref_name == ttf_tile" *]
if {[llength $tiles] != 12} {
  finish FAIL "the top has [llength $tiles] tile instances, not 12"
}

# A tile that the tile netlist does not define is linked as a black box with only a warning, which would leave
# every path through it untimed.
set black_boxes {}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    lappend black_boxes [get_full_name $tile]
  }
}
if {[llength $black_boxes]} {
  finish FAIL "[llength $black_boxes] tile instances have no netlist, such as [lindex $black_boxes 0]"
}

# PARASITICS
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# A driver without parasitics is judged unless its net reaches no load: an input port such as the ignored bits
# [63:54] of the track words, or the open output of a clock tree's dummy load (clkload). Loads are counted on the
# whole net across the tile boundary, output ports included, because a driver whose only load is a port has no
# other pin on its own local net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> partial_count partial_names]} {
  finish FAIL "unparsed parasitic annotation report: [string trim $annotation]"
}
set names [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n]
set unannotated {}
set unloaded 0
foreach name $names {
  set name [string trim $name]
  if {$name eq ""} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      finish FAIL "the parasitic annotation report names $name, which is neither a port nor a pin"
    }
    set net [$pin net]
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + $unloaded != $count} {
  finish FAIL "the parasitic annotation report lists [expr {[llength $unannotated] + $unloaded}] of $count drivers"
}
if {$unloaded} {
  puts "NOTE $unloaded drivers drive nothing and have no parasitics"
}

# CONSTRAINTS
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $sdc

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set text [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $setup $setup_total $hold $hold_total]
if {[info exists ::env(CHECK_ESTIMATED)] && $::env(CHECK_ESTIMATED) eq "1"} {
  append text " (parasitics estimated on the placed databases)"
}
if {!$::env(CHECK_CLOCK_TREE)} {
  append text " (ideal clocks)"
}
if {[llength $unannotated]} {
  finish FAIL "[llength $unannotated] drivers have no parasitics, such as [lindex $unannotated 0], $text"
}

# Where a tile's parasitics miss one of its port nets, the top's part of that net still annotates the driver, but
# only in part.
if {$partial_count} {
  set example [string trim [lindex [split [string trim $partial_names] \n] 0]]
  finish FAIL "$partial_count drivers have parasitics on part of their net only, such as $example, $text"
}
finish [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}] $text
