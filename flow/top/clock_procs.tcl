proc um {value} {
  ord::microns_to_dbu $value
}

proc is_register {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# A buffer of the given master with its input on one net and its output on a new one, placed at x, y in um.
proc add_buffer {name master_name input_net x y} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [um $x] [um $y]
  $buffer setPlacementStatus PLACED
  $output_net setSigType CLOCK
  return $buffer
}

proc output_of {buffer} {
  [$buffer findITerm Y] getNet
}

# REGISTERS FACING THE TILES
# A register faces a tile when its output reaches a tile input, or a tile output reaches its data input,
# through at most a few gates. The result maps each register to the first tile found.
proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[registers_before [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc facing_registers {block} {
  set facing {}
  foreach tile [$block getInsts] {
    if {[master_of $tile] ne "ttf_tile"} continue
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[regexp {^(clk|scan_|tile_index)} [[$iterm getMTerm] getName]]} continue
      if {[$iterm isInputSignal]} {
        set found [registers_before $net 3]
      } else {
        set found [registers_after $net 3]
      }
      foreach inst $found {
        if {![dict exists $facing $inst]} {
          dict set facing $inst $tile
        }
      }
    }
  }
  return $facing
}

# CLOCK ARRIVALS
# The latest arrival (slow corner, late derate) or the earliest (fast corner, early derate) at a clock pin,
# in ps, and the mean over a list of pins.
proc arrival {pin_name {which max}} {
  get_property [get_pins $pin_name] arrival_${which}_rise
}

proc mean_arrival {pin_names {which max}} {
  if {![llength $pin_names]} {
    error "mean_arrival: no pins"
  }
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [arrival $pin_name $which]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

proc arrival_range {pin_names {which max}} {
  set values [lmap pin_name $pin_names {arrival $pin_name $which}]
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

# The clock pins of the registers below a net, through clock gates and clock buffers.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend pins [$inst getName]/CLK
    } elseif {[is_clock_gate $inst]} {
      lappend pins {*}[register_clock_pins [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} [master_of $inst]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[register_clock_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

# DELAY PADDING
# A chain of delay buffers is kept in front of a tap buffer. Each pass adds or removes one buffer at a time
# until the tap's arrival is within half a buffer delay of its aim.
proc pad_chain {tap} {
  set chain {}
  set iterm [$tap findITerm A]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [odb::dbBoolProperty_find $driver clock_delay] eq "NULL"} break
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc add_pad {tap master_name} {
  global block
  set input [$tap findITerm A]
  set net [$input getNet]
  set count [llength [pad_chain $tap]]
  lassign [$tap getLocation] x y
  set name [$tap getName]_delay_$count
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  odb::dbBoolProperty_create $pad clock_delay 1
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect $net
  $input disconnect
  $input connect $pad_net
  [$pad findITerm Y] connect $pad_net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

proc remove_pad {tap} {
  set chain [pad_chain $tap]
  if {![llength $chain]} {
    return 0
  }
  set pad [lindex $chain 0]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  odb::dbInst_destroy $pad
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $input_net
  odb::dbNet_destroy $output_net
  return 1
}
