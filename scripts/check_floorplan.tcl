# Floorplan and scan check

source flow/tcl/setup.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
puts "check: $database"
read_db $database
read_sdc constraints/$level/func.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set failures 0

# Record one result
proc result {name passed detail} {
  global failures
  puts [format "check: %-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Find instances by master name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Give an instance's box in um
proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Utilization over the core, standard cells and macros
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
set aspect [expr {$die_width / $die_height}]

if {$level eq "abf_engine"} {
  # Outline
  result outline [expr {$aspect >= 1.15 && $aspect <= 1.25}] [format "%.1f x %.1f um, %.2f:1 (1.15 to 1.25)" $die_width $die_height $aspect]
  result utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] [format "%.1f%% (45 to 55%%)" $utilization]

  # SRAM stack at the east end
  set steering [instances_of RM_IHPSG13_1P_512x64*]
  set covariance [instances_of RM_IHPSG13_1P_256x48*]
  set tracking [instances_of RM_IHPSG13_1P_256x64*]
  result srams [expr {[llength $steering] == 1 && [llength $covariance] == 1 && [llength $tracking] == 1}] "one steering, one covariance, one tracking"
  lassign [box_of $steering] sx1 sy1 sx2 sy2
  lassign [box_of $covariance] cx1 cy1 cx2 cy2
  lassign [box_of $tracking] tx1 ty1 tx2 ty2
  result orientation [expr {[$steering getOrient] eq "R0" && [$covariance getOrient] eq "MX" && [$tracking getOrient] eq "MX"}] \
    "steering [$steering getOrient] (pins south), covariance [$covariance getOrient] and tracking [$tracking getOrient] (pins north)"
  set north [expr {$die_height - $sy2}]
  set east [expr {$die_width - max($sx2, $cx2, $tx2)}]
  result edge_channels [expr {$north >= 40.0 && $north <= 60.0 && $ty1 >= 40.0 && $ty1 <= 60.0 && $east >= 40.0 && $east <= 60.0}] \
    [format "north %.1f, south %.1f, east %.1f um (40 to 60)" $north $ty1 $east]
  set lane_band [expr {$sy1 - $cy2}]
  set tracker_band [expr {$cy1 - $ty2}]
  result bands [expr {$lane_band >= 290.0 && $tracker_band >= 190.0 && abs($lane_band / $tracker_band - 1.5) <= 0.15}] \
    [format "lanes %.1f um, tracker %.1f um (at least 300 and 200, 3:2)" $lane_band $tracker_band]
  set west_strip [expr {min($sx1, $cx1, $tx1)}]
  result west_strip [expr {$west_strip >= 380.0}] [format "%.1f um (about 400)" $west_strip]

  # Signal pins on the west edge, the clock at its middle
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box xMin] != [$die xMin]} {
      lappend wrong [$bterm getName]
    }
  }
  result pin_side [expr {[llength $wrong] == 0}] "[llength $wrong] signal pins off the west edge [lrange $wrong 0 4]"
  set clock [$block findBTerm clk_core]
  set clock_box [$clock getBBox]
  set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]
  set clock_layer [[[lindex [[lindex [$clock getBPins] 0] getBoxes] 0] getTechLayer] getName]
  result clock_pin [expr {abs($clock_y - $die_height / 2.0) <= 5.0 && $clock_layer in {Metal4 Metal5}}] \
    [format "y %.2f um on %s (middle %.2f, Metal4 or Metal5)" $clock_y $clock_layer [expr {$die_height / 2.0}]]
  set chains {{scan_in[0] scan_out[0] clk_core} {scan_in[1] scan_out[1] clk_core} {scan_in[2] scan_out[2] clk_core} {scan_in[3] scan_out[3] clk_core}}
} else {
  # Outline
  set die_area [expr {$die_width * $die_height / 1.0e6}]
  result outline [expr {abs($aspect - 2.0) <= 0.1 && $die_area >= 25.0 && $die_area <= 29.5}] \
    [format "%.1f x %.1f um, %.2f:1, %.2f mm2 (about 2:1, 25.0 to 29.5 mm2)" $die_width $die_height $aspect $die_area]

  # Engines two by two, facing the spine
  set engines {}
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    lappend engines [$block findInst $name]
  }
  result engines [expr {"NULL" ni $engines}] "u_engine0 to u_engine3 present"
  lassign [lmap inst $engines {box_of $inst}] box0 box1 box2 box3
  set orients [lmap inst $engines {$inst getOrient}]
  result orientation [expr {$orients eq {MY MY R0 R0}}] "engines $orients (MY MY R0 R0)"
  set placed [expr {[lindex $box0 1] > [lindex $box1 1] && [lindex $box2 1] > [lindex $box3 1] && [lindex $box0 2] < [lindex $box2 0]}]
  result arrangement $placed "0 north-west, 1 south-west, 2 north-east, 3 south-east"
  set off_grid {}
  foreach inst $engines box [list $box0 $box1 $box2 $box3] {
    set y [lindex $box 1]
    if {abs($y / 2.1 - round($y / 2.1)) > 1e-6} {
      lappend off_grid [$inst getName]
    }
  }
  result reserved_grid [expr {[llength $off_grid] == 0}] "engines at multiples of 2.1 um in y [join $off_grid]"
  set channels [list \
    [expr {[lindex $box1 1]}] [expr {[lindex $box0 1] - [lindex $box1 3]}] [expr {$die_height - [lindex $box0 3]}] \
    [expr {[lindex $box3 1]}] [expr {[lindex $box2 1] - [lindex $box3 3]}] [expr {$die_height - [lindex $box2 3]}] \
    [expr {[lindex $box0 0]}] [expr {$die_width - [lindex $box2 2]}]]
  set widest [tcl::mathfunc::max {*}$channels]
  result channels [expr {$widest <= 40.0}] [format "widest channel %.1f um (40 at most)" $widest]
  set spine_left [lindex $box0 2]
  set spine_right [lindex $box2 0]
  set outside {}
  foreach sram [instances_of RM_IHPSG13_*] {
    lassign [box_of $sram] x1 y1 x2 y2
    if {$x1 < $spine_left || $x2 > $spine_right} {
      lappend outside [$sram getName]
    }
  }
  result spine_srams [expr {[llength $outside] == 0}] [format "SRAMs inside the spine (%.1f um wide) %s" [expr {$spine_right - $spine_left}] [join $outside]]

  # Ports on their edges
  set sides {snap_* west snd_* east wc_in_* south wc_out_* north ring_* north clk_* north rst_* north test_mode north scan_* north}
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : "north"}]
    foreach {pattern wanted} $sides {
      if {[string match $pattern [$bterm getName]]} {
        if {$side ne $wanted} {
          lappend wrong [$bterm getName]
        }
        break
      }
    }
  }
  result pin_side [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"
  set chains {}
  for {set chain 16} {$chain < 22} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" [expr {$chain < 20 ? "clk_core" : $chain == 20 ? "clk_ring" : "clk_wc"}]]
  }
}

# Keep-outs around macros
set crowded 0
set halos {}
foreach macro [instances_of RM_IHPSG13_*] {
  lassign [box_of $macro] x1 y1 x2 y2
  lappend halos [list [expr {$x1 - 4.8}] [expr {$y1 - 3.78}] [expr {$x2 + 4.8}] [expr {$y2 + 3.78}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  foreach halo $halos {
    lassign $halo hx1 hy1 hx2 hy2
    if {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1} {
      incr crowded
    }
  }
}
result keep_outs [expr {$crowded == 0}] "$crowded cells inside a macro's halo (4.8 um by 3.78 um)"

# Padding beside scan flops, clock gates and cells of four or more inputs
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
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
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded]
}
set site [expr {round(0.48 * $dbu)}]
set tight 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left_padded
    lassign [lindex $cells $i] right_x1 right_x2 right_padded
    if {($left_padded || $right_padded) && $right_x1 - $left_x2 < $site} {
      incr tight
    }
  }
}
result padding [expr {$tight == 0}] "$tight padded cells with a neighbour closer than one site"

# Tell whether a net reaches another through buffers
proc reaches {net target} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq $target} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

# Follow a net through buffers to the next scan input
proc next_in_chain {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
        return $inst
      }
      if {[string match sg13g2_buf_* $master] && [$iterm isInputSignal]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return "NULL"
}

# Scan chains, each in one clock
set seen {}
foreach chain $chains {
  lassign $chain in_port out_port clock
  set clocked {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set foreign 0
  set last ""
  while {$net ne "NULL"} {
    set next [next_in_chain $net]
    if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    incr length
    if {![dict exists $clocked [$next getName]]} {
      incr foreign
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set out_net [[$block findBTerm $out_port] getNet]
  set closed [expr {$last ne "" && $out_net ne "NULL" && [reaches [[$last findITerm Q] getNet] $out_net]}]
  set ends_on_sync [expr {$last ne "" && [string match *stage1* [$last getName]]}]
  result "chain $in_port" [expr {$closed && $foreign == 0 && !$ends_on_sync && $length > 0}] \
    "$length flops to $out_port, $foreign outside $clock, [expr {$ends_on_sync ? "ends" : "does not end"}] on a first stage"
}
set loose 0
foreach inst [instances_of sg13g2_sdf*] {
  if {![dict exists $seen [$inst getName]]} {
    incr loose
  }
}
set plain [llength [instances_of sg13g2_df*]]
result scan_cover [expr {$loose == 0 && $plain == 0}] "$loose scan flops off every chain, $plain flops without scan"

# Routing layers and reserved tracks
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}) || ($supply && $layer ne "TopMetal1")} {
        lappend high "[$bterm getName]:$layer"
      }
    }
  }
}
result pin_layers [expr {[llength $high] == 0}] "signal pins on Metal2 to Metal5, supply pins on TopMetal1 [lrange $high 0 3]"
set handle [open $rules_platform/fastroute.tcl]
set routing [read $handle]
close $handle
result routing_layers [regexp -- {-signal Metal2-Metal5} $routing] "flow routes signals on Metal2 to Metal5"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 shapes on TopMetal2, which belongs to the chip"
set step [expr {0.42 * 5}]
set expected [expr {int(floor(($die_height - 0.21) / $step)) + 1}]
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index [expr {($centre - 0.21) / $step}]
  if {[[$box getTechLayer] getName] eq "Metal5" && abs($index - round($index)) < 1e-4 && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    incr reserved
  }
}
result reserved_tracks [expr {$reserved == $expected}] "$reserved of $expected reserved Metal5 tracks blocked"
set close 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set y1 [expr {[$sbox yMin] / $dbu}]
      set y2 [expr {[$sbox yMax] / $dbu}]
      set spacing [expr {$y2 - $y1 > 0.39 ? 0.24 : 0.21}]
      set track [expr {0.21 + round((($y1 + $y2) / 2.0 - 0.21) / $step) * $step}]
      foreach reserved_y [list [expr {$track - $step}] $track [expr {$track + $step}]] {
        if {$y1 < $reserved_y + 0.1 + $spacing - 1e-6 && $y2 > $reserved_y - 0.1 - $spacing + 1e-6} {
          incr close
        }
      }
    }
  }
}
result grid_spacing [expr {$close == 0}] "$close Metal5 grid shapes within the kit's spacing of a reserved track"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
