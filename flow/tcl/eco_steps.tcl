# Steps shared by the routed fixes stages (eco.tcl, eco2.tcl, eco3.tcl)
# Each stage notes every instance in ::before ahead of its edits, and these
# steps compare the database with that note.

# Refuse a database that has been through the extractor
# The extractor rewrites every wire without the router's patches, and the
# router reads such wires back with hundreds of thousands of false faults, so
# a routed database without a single patch is refused.
proc refuse_extracted {file} {
  set patches 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RECT} {
        incr patches
      }
    }
  }
  puts "eco: $patches router patches in $file"
  if {$patches == 0} {
    error "eco: $file has no router patches, so it was written after an extraction"
  }
}

# An instance's place, orientation and cell
proc instance_state {inst} {
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Note every instance's place, cell and nets in ::before
proc note_instances {} {
  set ::before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set ::before [$inst getName] [list [instance_state $inst] $nets]
  }
}

# Legalize new and resized cells
# Every other cell is locked for the first pass, because a cell that moves
# takes the wires of all its nets with it. The placer does not keep a locked
# cell's padding free, and the global-route stage's diodes already sit in
# some cells' padding, so a second pass with every cell free moves the cells
# that still break it.
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [instance_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  rules_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  global_connect
  puts "eco: legalized with [llength $locked] cells locked in the first pass"
}

# Take up the wires of every net whose pins changed or moved
# A wire left on such a net no longer meets its pins, and the router stops on
# it, so the router draws these nets afresh from their guides. Returns the
# count of nets whose wires were taken up here: global_route -end_incremental
# and repair_antennas take up the wires of the nets that they reroute
# themselves, so a round whose changes they cover counts none.
proc take_up_changed {} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [instance_state $inst]} {
      dict unset ::before $name
      continue
    }
    dict unset ::before $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name state} $::before {
    foreach net_name [lindex $state 1] {
      dict set touched $net_name 1
    }
  }
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Take up wires with extended points
# The router writes such a wire back without the segment that joins it to a
# port (clk_core lost its stub), and the extractor then finds no pin on the
# net, so every such wire is drawn again from its guide.
proc extended {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
}
proc take_up_extended {} {
  set extended_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [extended [$net getWire]]} {
      odb::dbWire_destroy [$net getWire]
      incr extended_nets
    }
  }
  puts "eco: took up $extended_nets wires with extended points"
}

# The nets of an antenna report that break a rule
proc antenna_nets {report} {
  set nets {}
  set handle [open $report]
  foreach block [split [string map [list "\nNet: " "\x01"] "\n[read $handle]"] "\x01"] {
    if {[string match "*(VIOLATED)*" $block]} {
      lappend nets [lindex [split $block "\n"] 0]
    }
  }
  close $handle
  return $nets
}

# Fill, count the router's faults, save, extract and report
# The database is written before extraction, because the extractor rebuilds
# every net's wire without the router's minimum-area patches.
proc finish_eco {output start} {
  global build level

  # Fill the rows with decaps where they fit
  # The kit's sg13g2_fill_8 holds 37% Activ and sg13g2_decap_8 holds 50%, and
  # with fill cells alone the top's rows left its Activ at 33.22% against the
  # kit's minimum of 35% (top-density-2). Placed after the detailed route,
  # the decaps passed the kit's FEOL, Metal1 and Via1 rules on the engine
  # (decap-1).
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement

  if {![file exists $build/${output}_drc.rpt]} {
    error "eco: the router wrote no $build/${output}_drc.rpt"
  }
  set handle [open $build/${output}_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "eco: $drc_count routing violations left"
  write_db $build/$output.odb

  extract_routed $build/$output.spef
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/${output}_timing.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $build/${output}_timing.rpt
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  file delete $level.totCap
  puts "eco: done in [expr {[clock seconds] - $start}] s"
}

# Keep the clock trunk's wires through a round
# The trunk stage draws the trunk on Metal4 and Metal5 (flow/trunk_route.py),
# but the rounds took up the wires of 9 trunk nets whose pins no round had
# changed, and the router drew them afresh with 15 wires on Metal2 and
# Metal3 (top-route-16): an incremental global route reroutes the nets beside
# its changes, and takes up their wires. Each round therefore holds the
# trunk's cells in place and out of the repairs, keeps a copy of each trunk
# net's wire, and puts it back before each detailed route where the net's
# pins are as they were. The cells are held FIRM, which the legalizer keeps;
# the repairs leave clock nets alone, and a pin that a round changes anyway
# (a diode, a sizing) is named and its net left to the router.
source flow/tcl/trunk.tcl

# A net's pins: instance, pin, cell, place and orientation of each, and ports
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A wire's shapes as a string, to tell a kept wire from a redrawn one
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      lappend shapes [list $op [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend shapes [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend shapes [[$decoder getVia] getName]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend shapes rect
    }
  }
  return $shapes
}

proc keep_trunk {} {
  global level
  set ::trunk_firm {}
  set block [ord::get_db_block]
  set ::trunk_kept [dict create]
  set held 0
  dict for {name net} [trunk_nets $block $level] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "eco: trunk net $name has no wire to keep"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend ::trunk_firm $inst
        incr held
      }
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set ::trunk_kept $name [list $copy [net_pins $net] [wire_shapes $wire]]
  }
  puts "eco: kept the wires of [dict size $::trunk_kept] trunk nets, $held cells held in place"
}

# Put the kept trunk wires back on nets whose pins are as they were
proc restore_trunk {} {
  set block [ord::get_db_block]
  set restored {}
  set changed {}
  dict for {name kept} $::trunk_kept {
    lassign $kept copy pins shapes
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
      lappend changed $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[wire_shapes $wire] eq $shapes} {
        continue
      }
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    lappend restored $name
  }
  puts "eco: put back the kept wires of [llength $restored] trunk nets[expr {[llength $restored] ? ": $restored" : ""}]"
  if {[llength $changed]} {
    puts "eco: the pins of trunk nets $changed changed in this round, so the router draws them"
  }
}

# Free the trunk's cells and drop the copies before the round is saved
proc release_trunk {} {
  foreach inst $::trunk_firm {
    $inst setPlacementStatus PLACED
  }
  set ::trunk_firm {}
  dict for {name kept} $::trunk_kept {
    odb::dbWire_destroy [lindex $kept 0]
  }
  set ::trunk_kept [dict create]
}
