source flow/checks/check.tcl
source flow/common/tile.tcl
read_db $::env(CHECK_DATABASE)
read_libraries

# A top names the views of its macros here.
if {[info exists ::env(CHECK_LIBERTY)]} {
  foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
  }
}
set sdc [lindex $::env(CHECK_ARGUMENTS) 0]

# UNMATCHED NAMES
# A name that matches nothing is only a warning to the timer, so the log of read_sdc is searched for it.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts $log
if {$failed} {
  fail "$sdc does not read: $message"
}
foreach line [split $log \n] {
  if {[regexp {not found|matches no|no valid objects} $line]} {
    fail "$sdc has a constraint that matches nothing: [string trim $line]"
  }
}

# REGISTERS BEHIND HELD-OPEN CLOCK GATES
# OpenSTA passes no clock edge through an ICG cell whose SE or ENA is held at 1, as all are in shift. The
# registers behind such a gate, and the endpoints that only they feed, are untimed here and timed at sign-off.
set block [ord::get_db_block]
set behind_open_gates {}
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set held 0
  foreach enable {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins [$gate getName]/$enable]] eq "1"} {
      set held 1
    }
  }
  if {!$held} continue
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        dict set behind_open_gates [string map {\\ {}} [$load getName]] 1
      }
    }
  }
}

proc behind_open_gate {name} {
  global behind_open_gates
  set object [get_ports -quiet $name]
  if {$object ne ""} {
    if {[get_property $object direction] eq "input"} {
      set ends [get_fanout -from $object -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $object -startpoints_only -flat]
    }
  } else {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      return 0
    }
    if {[dict exists $behind_open_gates [get_full_name [$object instance]]]} {
      return 1
    }
    set ends [get_fanin -to $object -startpoints_only -flat]
  }
  foreach end $ends {
    if {[get_ports -quiet [get_full_name $end]] ne ""
        || ![dict exists $behind_open_gates [get_full_name [$end instance]]]} {
      return 0
    }
  }
  expr {[llength $ends] > 0}
}

# UNCONSTRAINED ENDPOINTS AND CLOCKING
# Before the chains are stitched every SI pin is open and unconstrained. Those are noted and not judged.
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
puts $report
set judged {}
set open_inputs {}
set gated {}
set problem ""
foreach line [split $report \n] {
  if {[regexp {^(?:Warning|Error): (.*?)\.?$} $line -> text]} {
    set problem [regsub {^There (is|are) \d+ } $text {}]
    dict set judged $problem {}
    dict set open_inputs $problem 0
    dict set gated $problem 0
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $problem eq ""} continue
  set pin [get_pins -quiet $name]
  if {[regexp {/SI$} $name] && $pin ne "" && [$pin net] eq "NULL"} {
    dict incr open_inputs $problem
  } elseif {[behind_open_gate $name]} {
    dict incr gated $problem
  } else {
    dict lappend judged $problem $name
  }
}
dict for {problem names} $judged {
  set excused [expr {[dict get $open_inputs $problem] + [dict get $gated $problem]}]
  if {[llength $names]} {
    fail "$sdc: [llength $names] $problem, such as [lindex $names 0]"
  } elseif {!$excused} {
    fail "$sdc: $problem"
  }
  if {[dict get $open_inputs $problem]} {
    note "$sdc: [dict get $open_inputs $problem] $problem are open SI pins of unstitched chains, not judged"
  }
  if {[dict get $gated $problem]} {
    note "$sdc: [dict get $gated $problem] $problem are behind clock gates held open, timed only at sign-off"
  }
}

# PORT DELAYS
# check_setup counts no port that lacks a delay, so every data port must start or end a constrained path.
# Clock ports, ports held by case analysis and inputs that drive nothing are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set unloaded 0
set gated_ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [sta::pin_sim_logic_value [sta::get_port_pin $port]] ne "X"} continue
  set bterm [$block findBTerm $name]
  if {[get_property $port direction] eq "input"} {
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      incr unloaded
      continue
    }
    set paths [find_timing_paths -from $port -path_delay max]
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
  }
  if {[llength $paths]} continue
  if {[behind_open_gate $name]} {
    incr gated_ports
  } else {
    fail "$sdc: port $name has no constrained path"
  }
}
if {$unloaded} {
  note "$sdc: $unloaded inputs drive nothing"
}
if {$gated_ports} {
  note "$sdc: $gated_ports ports reach only registers behind clock gates held open, timed only at sign-off"
}

finish constraints
