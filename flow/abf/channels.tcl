# Nets between the die-edge channels and the spine

# Find the engines' span and the channels' centre lines
set engine_boxes {}
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  set box [[$block findInst $name] getBBox]
  lappend engine_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set xs [lsort -real [concat {*}[lmap box $engine_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set west_edge [lindex $xs 0]
set east_edge [lindex $xs end]
set ys [lsort -real -unique [concat {*}[lmap box $engine_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set channel_ys [list [expr {[lindex $ys 0] / 2.0}] [expr {([lindex $ys 1] + [lindex $ys 2]) / 2.0}] \
  [expr {([lindex $ys 3] + $die_height) / 2.0}]]

# Tell where a point lies
# Only the die-edge channels beside the engines count as a side. Every other
# point reaches the spine along a horizontal channel.
proc channel_side {x y} {
  global west_edge east_edge ys
  if {$y < [lindex $ys 0] + 5.0 || $y > [lindex $ys 3] - 5.0 || ($y > [lindex $ys 1] - 5.0 && $y < [lindex $ys 2] + 5.0)} {
    return spine
  } elseif {$x < $west_edge + 5.0} {
    return west
  } elseif {$x > $east_edge - 5.0} {
    return east
  }
  return spine
}

# Feed each net between an edge channel and the spine through a buffer
# Such a net's global route ran straight over the engine, where there is no
# capacity (297 overflows for each of three nets, run top-groute-13), and the
# detailed router cannot follow it. A buffer in the edge channel at the mouth
# of the horizontal channel nearest its pins splits the net, so that one part
# runs along the edge channel and the other through the horizontal channel.
set fed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set driver_side [channel_side {*}[pin_location $driver]]
  set sides {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_location $iterm] x y
      dict lappend sides [channel_side $x $y] [list $x $y $iterm]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clocked 1
      }
    }
  }
  if {$clocked} {
    continue
  }
  foreach side [dict keys $sides] {
    if {$side eq $driver_side || ($side eq "spine" && $driver_side eq "spine")} {
      continue
    }
    # Feed the loads on the far side from the channel mouth nearest them
    set loads [dict get $sides $side]
    if {$side eq "spine"} {
      lassign [pin_location $driver] x y
    } else {
      lassign [centroid $loads] x y
    }
    set channel_y [lindex $channel_ys 0]
    foreach candidate $channel_ys {
      if {abs($candidate - $y) < abs($channel_y - $y)} {
        set channel_y $candidate
      }
    }
    set mouth_side [expr {$side eq "spine" ? $driver_side : $side}]
    set mouth_x [expr {$mouth_side eq "west" ? $west_edge / 2.0 - 2.0 : ($east_edge + $die_width) / 2.0 - 2.0}]
    set feed_net [odb::dbNet_create $block channel_feed$fed]
    foreach load $loads {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $feed_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] channel_feed${fed}_buffer]
    $buffer setLocation [expr {round($mouth_x * $dbu)}] [expr {round($channel_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed_net
    foreach {pin supply} {VDD VDD VSS VSS} {
      [$buffer findITerm $pin] connect [$block findNet $supply]
    }
    incr fed
  }
}
puts "cts: $fed nets fed between the edge channels and the spine"

# Repair the fed nets' slew and load
estimate_parasitics -placement
repair_design
rules_padding
detailed_placement
