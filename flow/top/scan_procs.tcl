# CLOCK DOMAIN
# The clock port behind a clock pin, through clock gates, buffers and inverters. Empty if none is found.
proc clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input {CLK A} {
        set next [[$driver getInst] findITerm $input]
        if {$next ne "NULL"} break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# LOOP POSITION
# Place along the chain loop: 5 um columns eastward north of the spine axis, then westward south of it,
# up and down in turn within a column.
proc loop_position {box} {
  global spine_axis loop_east
  set column_width 5000
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set columns [expr {$loop_east / $column_width + 1}]
  set column [expr {$x / $column_width}]
  if {$y < $spine_axis} {
    set column [expr {2 * $columns - 1 - $column}]
  }
  set height [expr {$column % 2 ? 1e6 - $y : $y}]
  return [expr {$column * 1e6 + $height}]
}

# PORT BUFFERS
# Every scan port that switches sits behind a buffer of its own, placed at the pin.
proc port_buffer {bterm inside_net} {
  global block buffer_master
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master scan_port_buffer_$name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    remove_unloaded $old_net
  }

  # The port's net keeps the port's name, since write_verilog joins a port only to a net of its own name.
  set port_net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm Y] connect $port_net
  }
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
  }
  return [$output getNet]
}

proc tile_scan_net {inst chain} {
  global block
  set output [$inst findITerm scan_out\[$chain\]]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_scan_out_$chain]
  }
  return [$output getNet]
}

# TILE CHAIN
# The tiles that chain c passes, in order from the net behind the port, through buffers. Each tile's scan_out[c]
# leads to the next tile's scan_in[c]; the walk ends where a net has no single load.
proc tile_chain {bterm chain} {
  set order {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set net "NULL"
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set pin [[[lindex $loads 0] getMTerm] getName]
    if {[[$inst getMaster] getName] eq "ttf_tile" && $pin eq "scan_in\[$chain\]"} {
      lappend order [$inst getName]
      set net [[$inst findITerm scan_out\[$chain\]] getNet]
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $order
}

# Every load of a net moves to another net; the drivers stay.
proc move_loads {from_net to_net} {
  foreach iterm [$from_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to_net
    }
  }
}

# The RTL ties scan_out low. A tie cell, and any buffer behind it, goes once it drives nothing.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}
