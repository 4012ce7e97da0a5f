# Manufacturability rules report

set level $::env(LEVEL)
set database [expr {[info exists ::env(RULES_ODB)] ? $::env(RULES_ODB) : "build/$level/final.odb"}]
set report [expr {[info exists ::env(RULES_REPORT)] ? $::env(RULES_REPORT) : "build/$level/rules_layout.rpt"}]
source flow/tcl/rules.tcl
if {![file readable $database]} {
  error "rules: $database is missing"
}
puts "rules: $level from $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "rules: $database holds no $level block"
}
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
file mkdir [file dirname $report]
set output [open $report w]
set failures 0

# Print one result, to the report too
proc result {name passed detail} {
  global failures output
  set line [format "rules: %-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $output $line
  if {!$passed} {
    incr failures
  }
}

# Print a detail line, to the report too
proc detail {text} {
  global output
  puts "rules:      $text"
  puts $output "      $text"
}

# Give a box as a list in dbu
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Walk a net's routed wire
# Calls the command with the layer name, the box in dbu and whether the
# shape is a via; a via is given once for each of its layers.
proc walk_wire {net command} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            {*}$command [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 1
          }
        }
      } else {
        {*}$command [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 0
      }
      incr count
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $count
}

# Trunk nets, as the flow takes them
source flow/tcl/trunk.tcl
set trunk [trunk_nets $block $level]

# Check every trunk wire's layer
# A wire on a lower layer is allowed only inside a pin of the net, where the
# router reaches the pin from its via stack.
proc trunk_shape {net_name pins layer box is_via} {
  global trunk_lengths trunk_stray dbu
  if {$is_via} {
    return
  }
  lassign $box x1 y1 x2 y2
  dict incr trunk_lengths $layer [expr {max($x2 - $x1, $y2 - $y1)}]
  if {$layer in {Metal4 Metal5}} {
    return
  }
  set margin [expr {round(0.5 * $dbu)}]
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {$x1 >= $px1 - $margin && $y1 >= $py1 - $margin && $x2 <= $px2 + $margin && $y2 <= $py2 + $margin} {
      return
    }
  }
  lappend trunk_stray "$net_name $layer [format {(%.2f %.2f) (%.2f %.2f)} [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]"
}
set trunk_lengths {}
set trunk_stray {}
set unrouted {}
dict for {name net} $trunk {
  set pins [lmap iterm [$net getITerms] {corners [$iterm getBBox]}]
  foreach bterm [$net getBTerms] {
    lappend pins [corners [$bterm getBBox]]
  }
  set before [llength $trunk_stray]
  if {[walk_wire $net [list trunk_shape $name $pins]] == 0} {
    lappend unrouted $name
  }
  detail "trunk net $name[expr {[llength $trunk_stray] > $before ? ", [expr {[llength $trunk_stray] - $before}] wires off Metal4 and Metal5" : ""}]"
}
set lengths [lmap {layer length} $trunk_lengths {format "%s %.1f um" $layer [expr {$length / $dbu}]}]
foreach stray [lrange $trunk_stray 0 9] {
  detail "off Metal4 and Metal5: $stray"
}
foreach name [lrange $unrouted 0 9] {
  detail "not routed: $name"
}
result trunk_layers [expr {[llength $trunk_stray] == 0 && [llength $unrouted] == 0}] \
  "[dict size $trunk] trunk nets, [llength $unrouted] not routed, [llength $trunk_stray] wires off Metal4 and Metal5 ([join $lengths {, }])"

# Padding beside scan flops, clock gates and cells of four or more inputs
# Fillers and decaps may fill the padding, so only other cells count as
# neighbours.
set rows {}
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![string match CORE* [$master getType]]} {
    continue
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  set name [$master getName]
  set padded [expr {[string match sg13g2_sdf* $name] || [string match sg13g2_*lgcp* $name] || $inputs >= 4}]
  incr padded_count $padded
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set site [expr {round(0.48 * $dbu)}]
set tight {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_padded left_name
    lassign [lindex $cells $i] right_x1 right_x2 right_padded right_name
    if {($left_padded || $right_padded) && $right_x1 - $left_x2 < $site} {
      lappend tight "$left_name and $right_name"
    }
  }
}
foreach pair [lrange $tight 0 9] {
  detail "closer than one site: $pair"
}
result padding [expr {[llength $tight] == 0 && $padded_count > 0}] "$padded_count padded cells, [llength $tight] with a neighbour closer than one site"

# Metal5 shapes near a reserved track
# A shape up to 0.39 um wide keeps 0.21 um from a minimum-width wire on a
# reserved track, a wider one 0.24 um. The reserved tracks' own obstructions
# are the markers and are left out.
set step [expr {$rules_m5_pitch * $rules_reserved_every}]
proc metal5_shape {owner layer box is_via} {
  global dbu step rules_m5_offset rules_reserved_width close_shapes metal5_count
  if {$layer ne "Metal5"} {
    return
  }
  incr metal5_count
  lassign $box x1 y1 x2 y2
  set width [expr {min($x2 - $x1, $y2 - $y1) / $dbu}]
  set y1 [expr {$y1 / $dbu}]
  set y2 [expr {$y2 / $dbu}]
  set spacing [expr {$width > 0.39 ? 0.24 : 0.21}]
  set half [expr {$rules_reserved_width / 2.0}]
  set track [expr {$rules_m5_offset + round((($y1 + $y2) / 2.0 - $rules_m5_offset) / $step) * $step}]
  foreach reserved [list [expr {$track - $step}] $track [expr {$track + $step}]] {
    if {$y1 < $reserved + $half + $spacing - 1e-4 && $y2 > $reserved - $half - $spacing + 1e-4} {
      lappend close_shapes [format "%s %s (%.3f %.3f) (%.3f %.3f), track at y %.2f" $owner [expr {$is_via ? "via" : "wire"}] \
        [expr {$x1 / $dbu}] $y1 [expr {$x2 / $dbu}] $y2 $reserved]
    }
  }
}
set close_shapes {}
set metal5_count 0
set nets 0
foreach net [$block getNets] {
  walk_wire $net [list metal5_shape [$net getName]]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            metal5_shape [$net getName] [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 1
          }
        }
      } else {
        metal5_shape [$net getName] [[$sbox getTechLayer] getName] [corners $sbox] 0
      }
    }
  }
  incr nets
  if {$nets % 20000 == 0} {
    puts "rules: $nets nets read for Metal5"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      metal5_shape "pin [$bterm getName]" [[$box getTechLayer] getName] [corners $box] 0
    }
  }
}
foreach shape [lrange $close_shapes 0 9] {
  detail "near a reserved track: $shape"
}
result reserved_tracks [expr {[llength $close_shapes] == 0}] \
  "$metal5_count Metal5 shapes, [llength $close_shapes] within the kit's spacing of a reserved track"

puts "rules: $failures failed, report in $report"
puts $output "$failures failed"
close $output
if {$failures} {
  exit 1
}
