set build $::env(TILE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# With a scene name, the libraries go to that timing corner of a session with several.
proc read_libraries {{corner SS} {scene ""}} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
      if {$scene eq ""} {
        read_liberty $file
      } else {
        read_liberty -corner $scene $file
      }
    }
  }
}

proc read_netlist {netlist} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_libraries
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
  set_dont_use [get_lib_cells $::env(TILE_DONT_USE)]
  source $platform/setRC.tcl
}

# Several library corners make a session with one timing corner each, named in lower case (ss, ff).
proc open_stage {odb {corners SS}} {
  global platform
  read_db $odb
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      read_libraries $corner [string tolower $corner]
    }
  } else {
    read_libraries [lindex $corners 0]
  }
  set_dont_use [get_lib_cells $::env(TILE_DONT_USE)]
  source $platform/setRC.tcl
}

# A stage that fails half-way must leave no database behind, so it is written last and in one step.
proc save_stage {odb} {
  write_db $odb.partial
  file rename -force $odb.partial $odb
}

proc write_report {name text} {
  global build
  set channel [open [file join $build $name] w]
  puts -nonewline $channel $text
  close $channel
  puts $text
}

# SYNCHRONIZERS
# Flops of ttf_sync and ttf_reset_sync stay plain and out of the chains. The flat database has lost the module
# names, so they are found in the hierarchical netlist of synthesis and marked with a property.
proc mark_synchronizers {block netlist} {
  set children {}
  set module ""
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> module]} continue
    if {[regexp {^\s*\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
      dict lappend children $module [list $name $type]
    }
  }
  close $channel

  set prefixes {}
  set pending [list [list "" [$block getName]]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item path module
    if {![dict exists $children $module]} continue
    foreach child [dict get $children $module] {
      lassign $child name type
      set child_path [string trimleft $path/$name /]
      if {[regexp {^ttf_(reset_)?sync(\$|$)} $type]} {
        lappend prefixes $child_path/
      } else {
        lappend pending [list $child_path $type]
      }
    }
  }

  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        odb::dbBoolProperty_create $inst synchronizer 1
        incr count
        break
      }
    }
  }
  puts "synchronizers: [llength $prefixes], $count cells marked"
}

proc is_synchronizer {inst} {
  expr {[odb::dbBoolProperty_find $inst synchronizer] ne "NULL"}
}

# Plain flops become SDFH of the same drive at the scan stage.
proc scan_master {inst} {
  if {[is_synchronizer $inst]} {
    return ""
  }
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
}

# Every plain flop but the synchronizer stages becomes the scan flop of the same drive. SI stays open
# until the chains are stitched. Returns the number of swapped and kept flops.
proc swap_scan_flops {block scan_enable} {
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [scan_master $inst]
    if {$master eq ""} {
      if {[is_synchronizer $inst]} {
        incr kept
      } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  return [list $swapped $kept]
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# Cell area once every plain flop is a scan flop, in um2.
proc scan_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [scan_master $inst]
    if {$master eq ""} {
      set master [$inst getMaster]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# REPORTS
# Cells, taps and macros over the core, as sign-off counts it.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [master_area $master]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([$core dx] * [$core dy] / 1e6)}]
}

proc timing_summary {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  format "setup WNS %.1f ps, TNS %.1f ps" [expr {min($worst, 0)}] $total
}

# Worst and total negative slack of one timing corner in ps, for max (setup) or min (hold).
proc corner_slack {scene side} {
  set found [sta::find_scene $scene]
  list [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
}

proc slack_summary {scenes {sides {max min}}} {
  set text ""
  foreach scene $scenes {
    foreach side $sides {
      set check [dict get {max setup min hold} $side]
      lassign [corner_slack $scene $side] worst total
      append text [format "%-3s %-6s worst %7.1f ps, TNS %9.1f ps\n" $scene $check $worst $total]
    }
  }
  return $text
}

# Clock arrival at the registers (clock gates left out) at each corner, as the port budgets measure it.
proc clock_arrival_summary {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set text ""
  dict for {scene mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $scene]
    }
    set times [lsort -real $times]
    append text [format "%-3s clock arrival min %6.1f, mean %6.1f, max %6.1f ps at %d registers\n" $scene \
      [sta::time_sta_ui [lindex $times 0]] [sta::time_sta_ui $mean] [sta::time_sta_ui [lindex $times end]] \
      [llength $times]]
  }
  return $text
}

proc cell_summary {block} {
  set vt_counts {L 0 R 0 SL 0}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr vt_counts $vt
  }
  format "cells %d (taps and fill left out), LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap vt {L R SL} {expr {100.0 * [dict get $vt_counts $vt] / $cells}}]
}

proc peak_memory {} {
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes
  format "peak memory %.2f GB" [expr {$kilobytes / 1048576.0}]
}
