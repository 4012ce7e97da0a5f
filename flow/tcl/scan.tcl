# Scan chains by location

# Find the net on a port, making one if the port has none
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_$name]
    $bterm connect $net
  }
  return $net
}

# Find the net on an output pin, making one if the pin drives nothing
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] scan_net_[$inst getName]_[[$iterm getMTerm] getName]]
    $iterm connect $net
  }
  return $net
}

# Connect an input pin, leaving any other net
proc scan_connect {iterm net} {
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Drive an output port from a chain's last net
# The RTL ties the scan outputs low, so the tie cell is removed once the port
# leaves it.
proc scan_drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# Tell whether a flop may not end a chain
proc scan_poor_end {inst} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Order located items along a snake through columns
# Each item is a list of x, y and a value. The columns run west to east, or
# east to west when reverse is set, and the direction inside a column
# alternates.
proc scan_snake {items reverse} {
  set width [expr {20.0 * [[ord::get_db_block] getDefUnits]}]
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set column [expr {int($x / $width)}]
    set column [expr {$reverse ? -$column : $column}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $value]
  }
  set keyed [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# Gather the flops behind each clock gate into one unit
# A chain that hops between a gated branch and the free tree at every few
# flops needs a hold buffer at each hop in shift mode, because the two
# branches are balanced only on average: the top's first tree took 1,200
# such buffers in its merge buffers. Each unit is a list of x, y and its
# flops, a gated unit at its flops' centre.
proc scan_units {flops} {
  set units {}
  set gated {}
  foreach flop $flops {
    set net [[[lindex $flop 2] findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
      dict lappend gated [$net getName] $flop
    } else {
      lappend units [list {*}[lrange $flop 0 1] [list $flop]]
    }
  }
  # Cut large gated units along their own snake
  # A unit is kept to 128 flops, or a gated branch of over a thousand flops
  # could fill a chain's half and leave the next half empty.
  dict for {name members} $gated {
    set ordered [lmap inst [scan_snake $members 0] {list {*}[lrange [scan_location $inst] 0 1] $inst}]
    for {set first 0} {$first < [llength $ordered]} {incr first 128} {
      set piece [lrange $ordered $first [expr {$first + 127}]]
      set x [expr {[tcl::mathop::+ {*}[lmap flop $piece {lindex $flop 0}]] / [llength $piece]}]
      set y [expr {[tcl::mathop::+ {*}[lmap flop $piece {lindex $flop 1}]] / [llength $piece]}]
      lappend units [list $x $y $piece]
    }
  }
  return $units
}

# Find a flop's location in database units
proc scan_location {inst} {
  return [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
}

# Order units along a snake, each gated unit along a snake of its own
proc scan_order {units reverse} {
  set order {}
  foreach members [scan_snake $units $reverse] {
    lappend order {*}[scan_snake $members $reverse]
  }
  return $order
}

# Stitch the scan flops of one clock into chains
# The flops are cut by height into as many bands as there are port pairs,
# and each chain runs east through the lower half of its band and back west
# through the upper half, so that it starts and ends near the west edge. The
# flops of a clock gate stay together. A chain never ends on the first stage
# of a synchronizer, so that stage keeps a single load.
proc stitch_clock {clock pairs} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lappend flops [scan_location $inst]
  }
  set count [llength $pairs]
  set total [llength $flops]
  set halves [lrepeat [expr {2 * $count}] {}]

  # Cut the units into bands and halves by their flop count
  # Only the top gathers the flops of a clock gate: its merge buffers took
  # 1,200 scan hold buffers, and the engine took 558 hold buffers in all with
  # its chains stitched by location alone.
  if {$::level eq "abf"} {
    set units [lsort -real -index 1 [scan_units $flops]]
    set taken 0
    foreach unit $units {
      set size [llength [lindex $unit 2]]
      set half [expr {min(2 * $count - 1, (2 * $count * ($taken + $size / 2)) / $total)}]
      lset halves $half [concat [lindex $halves $half] [list $unit]]
      incr taken $size
    }
  } else {
    set units [lmap flop [lsort -integer -index 1 $flops] {list {*}[lrange $flop 0 1] [list $flop]}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set middle [expr {($first + $last + 1) / 2}]
      lset halves [expr {2 * $chain}] [lrange $units $first [expr {$middle - 1}]]
      lset halves [expr {2 * $chain + 1}] [lrange $units $middle $last]
    }
  }

  set scan_enable [scan_port_net scan_en]
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $pairs $chain] in_port out_port
    set members [concat [scan_order [lindex $halves [expr {2 * $chain}]] 0] \
      [scan_order [lindex $halves [expr {2 * $chain + 1}]] 1]]
    # End the chain on the last flop that is neither a synchronizer's first
    # stage nor a port's register. A port register's net would be shared by
    # two ports, which the timing views annotate only in part.
    # Swapping the last two would loop forever when both are first stages.
    set tail [llength $members]
    while {$tail > 0 && [scan_poor_end [lindex $members [expr {$tail - 1}]]]} {
      incr tail -1
    }
    if {$tail > 0 && $tail < [llength $members]} {
      set keeper [lindex $members [expr {$tail - 1}]]
      set members [lreplace $members [expr {$tail - 1}] [expr {$tail - 1}]]
      lappend members $keeper
    }

    set previous [scan_port_net $in_port]
    foreach inst $members {
      scan_connect [$inst findITerm SCE] $scan_enable
      scan_connect [$inst findITerm SCD] $previous
      set previous [scan_output_net [$inst findITerm Q]]
    }
    scan_drive_port $out_port $previous
    puts "scan: $in_port to $out_port through [llength $members] flops of $clock, [llength [lindex $halves [expr {2 * $chain}]]] and [llength [lindex $halves [expr {2 * $chain + 1}]]] units"
  }
}

# Bring a hardened block's chains to the top ports
proc stitch_block {inst_name pairs} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach pair $pairs {
    lassign $pair block_in block_out top_in top_out
    scan_connect [$inst findITerm $block_in] [scan_port_net $top_in]
    scan_drive_port $top_out [scan_output_net [$inst findITerm $block_out]]
  }
  puts "scan: [llength $pairs] chains of $inst_name brought to the top ports"
}
