# Trunk cut check

# Cut shapes of one via placed at a point
proc via_cuts {via x y} {
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      lappend cuts [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $cuts
}

# Cut shapes of a net's wire
proc wire_cuts {wire} {
  set cuts {}
  set x 0
  set y 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend cuts {*}[via_cuts [$decoder getTechVia] $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend cuts {*}[via_cuts [$decoder getVia] $x $y]
    }
  }
  return $cuts
}

# Check the trunk's cuts before the stream
# The trunk stage draws its nets outside the detailed router, whose checks
# never see them. A via that it wrote twice, on a stretch shared by two legs
# of one net, gave three Via4 cut shorts that only sign-off found (second
# release run). Every cut of a trunk net must be single, and must keep the
# layer's spacing from every other net's cuts.
proc check_trunk_cuts {block level} {
  set tech [[$block getDataBase] getTech]
  set bucket_size [expr {2 * [$block getDbUnitsPerMicron]}]
  set trunk [trunk_nets $block $level]
  set buckets [dict create]
  set faults 0
  set count 0
  dict for {name net} $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "trunk check: trunk net $name has no wire"
    }
    set seen [dict create]
    foreach cut [wire_cuts $wire] {
      if {[dict exists $seen $cut]} {
        puts "trunk check: $name has a cut written twice, [lindex $cut 0] at ([lrange $cut 1 2])"
        incr faults
      }
      dict set seen $cut 1
      lassign $cut layer x1 y1
      dict lappend buckets [list $layer [expr {$x1 / $bucket_size}] [expr {$y1 / $bucket_size}]] [list $name {*}$cut]
      incr count
    }
  }
  if {$count == 0} {
    error "trunk check: the [dict size $trunk] trunk nets hold no cut"
  }

  # Compare every other net's cuts near the trunk's
  set others 0
  foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {[dict exists $trunk $name] || $wire eq "NULL"} {
      continue
    }
    foreach cut [wire_cuts $wire] {
      lassign $cut layer x1 y1 x2 y2
      set column [expr {$x1 / $bucket_size}]
      set row [expr {$y1 / $bucket_size}]
      set spacing [[$tech findLayer $layer] getSpacing]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list $layer [expr {$column + $dx}] [expr {$row + $dy}]]
          if {![dict exists $buckets $key]} {
            continue
          }
          incr others
          foreach near [dict get $buckets $key] {
            lassign $near trunk_name - a1 b1 a2 b2
            set gap_x [expr {max(0, max($x1, $a1) - min($x2, $a2))}]
            set gap_y [expr {max(0, max($y1, $b1) - min($y2, $b2))}]
            if {hypot($gap_x, $gap_y) < $spacing} {
              puts "trunk check: $trunk_name and $name have $layer cuts [format %.3f [expr {hypot($gap_x, $gap_y) / double([$block getDbUnitsPerMicron])}]] um apart at ([list $a1 $b1])"
              incr faults
            }
          }
        }
      }
    }
  }
  puts "trunk check: $count cuts on [dict size $trunk] trunk nets, $others cuts of other nets near them, $faults faults"
  if {$faults} {
    error "trunk check: $faults faults on the trunk's cuts"
  }
}
