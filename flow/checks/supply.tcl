source flow/checks/check.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# SUPPLY NETS
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    dict set supplies [$net getName] [$net getSigType]
    if {![$net isSpecial]} {
      fail "supply net [$net getName] is not special, so the grid does not hold it"
    }
    set pins 0
    foreach bterm [$net getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    if {!$pins} {
      fail "supply net [$net getName] has no block pin to feed it"
    }
  }
}
foreach kind {POWER GROUND} {
  if {$kind ni [dict values $supplies]} {
    fail "no $kind net"
  }
}

# CELL SUPPLY PINS
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[incr open] <= 20} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    } elseif {[$net getSigType] ne $kind} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on [$net getName] ([$net getSigType])"
    }
  }
}
if {$open > 20} {
  fail "[expr {$open - 20}] more supply pins are not connected"
}

# GRID
# check_power_grid finds instances and shapes that the grid does not reach from the block pins. A cell off
# the rows, as before detailed placement, touches no rail, so the grid can only be judged once all are on rows.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $row_ys [[$inst getBBox] yMin]]} {
    incr off_rows
  }
}
if {$off_rows} {
  fail "$off_rows cells are off the rows, so their supply pins reach no rail"
}
foreach net [dict keys $supplies] {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

finish supply
