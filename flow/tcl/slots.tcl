# Fixed slots for registers beside their pins

# Start a slot map over the core rows
# A slot is two sites wider than the widest scan flop, for the padding of one
# site on each side.
proc slots_start {} {
  global occupied slot_width site_width
  set slot_width [expr {17.28 + 2 * $site_width}]
  set occupied {}
  foreach core_row [[ord::get_db_block] getRows] {
    dict set occupied $core_row {}
  }
}

# Find the free slot nearest a point, and take it
proc take_slot {x y} {
  global occupied slot_width site_width dbu row_height
  set units [expr {double($dbu)}]
  set best {}
  dict for {core_row taken} $occupied {
    set box [$core_row getBBox]
    set row_y [expr {[$box yMin] / $units}]
    if {abs($row_y - $y) > 40 * $row_height} {
      continue
    }
    set row_left [expr {[$box xMin] / $units}]
    set row_right [expr {[$box xMax] / $units - $slot_width}]
    if {$row_right < $row_left} {
      continue
    }
    set candidates [list [expr {min(max($x, $row_left), $row_right)}]]
    foreach interval $taken {
      lappend candidates [expr {[lindex $interval 0] - $slot_width}] [lindex $interval 1]
    }
    foreach candidate $candidates {
      set candidate [expr {$row_left + round(($candidate - $row_left) / $site_width) * $site_width}]
      if {$candidate < $row_left || $candidate > $row_right} {
        continue
      }
      set free 1
      foreach interval $taken {
        if {$candidate < [lindex $interval 1] && $candidate + $slot_width > [lindex $interval 0]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set cost [expr {abs($candidate + $slot_width / 2.0 - $x) + abs($row_y + $row_height / 2.0 - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $core_row $candidate $row_y]
      }
    }
  }
  if {$best eq {}} {
    error "floorplan: no free slot near $x $y"
  }
  lassign $best cost core_row slot_x slot_y
  dict lappend occupied $core_row [list $slot_x [expr {$slot_x + $slot_width}]]
  return [list $core_row [expr {$slot_x + $site_width}] $slot_y]
}

# Find the register on a port's net
proc port_register {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set flops {}
  set others 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$output && ![$iterm isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_*df* [$master getName]]} {
      lappend flops [$iterm getInst]
    } else {
      incr others
    }
  }
  if {[llength $flops] != 1 || $others != 0} {
    return {}
  }
  return [lindex $flops 0]
}

# Fix a register in the free slot nearest a point
proc slots_fix {register x y} {
  global dbu
  lassign [take_slot $x $y] core_row slot_x slot_y
  $register setOrient [$core_row getOrient]
  $register setLocation [expr {round($slot_x * $dbu)}] [expr {round($slot_y * $dbu)}]
  $register setPlacementStatus FIRM
}
