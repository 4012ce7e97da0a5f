# Clock tree stage

set corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
set start [clock seconds]
read_db $build/place.odb
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Add a clock buffer of our own
proc add_clock_buffer {name master input_net output_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $output_net setSigType CLOCK
  return $inst
}

# Run a line of clock buffers from one point to another
# The line goes along y first, then along x, with a buffer at its far end and
# one at every 500 um or less on the way. Buffers 750 um apart left 0.20 ns
# of slew at the typical corner, over the limit of 0.15 ns.
proc clock_line {name input_net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 500.0)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {$length * $stage / double($stages)}]
    set along_y [expr {min($walked, abs($y1 - $y0))}]
    set along_x [expr {$walked - $along_y}]
    set x [expr {$x0 + ($x1 >= $x0 ? $along_x : -$along_x)}]
    set y [expr {$y0 + ($y1 >= $y0 ? $along_y : -$along_y)}]
    set next [odb::dbNet_create [ord::get_db_block] ${name}_$stage]
    add_clock_buffer ${name}_buffer$stage sg13g2_buf_16 $net $next $x $y
    lappend ::trunk_nets [$next getName]
    set net $next
  }
  return $net
}

# Find the location of an instance pin in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split located items in two halves along their longer extent
# Each item is a list that begins with x and y. A gap of more than 200 um
# splits there, so that a far group of sinks is not joined to a near one.
proc split_items {items {at_gap 0}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set cut [expr {([llength $sorted] + 1) / 2}]
  if {$at_gap} {
    set widest 200.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Find the centre of located items
proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  return [list $x $y]
}

# Group register clock pins into taps of at most size pins
# Groups are split until they hold at most size pins and span at most span um.
proc group_sinks {iterms size span} {
  set items [lmap iterm $iterms {concat [pin_location $iterm] [list $iterm]}]
  set groups {}
  set pending [list $items]
  while {[llength $pending]} {
    set items [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $items] <= $size && $extent <= $span} {
      lappend groups $items
    } else {
      lappend pending {*}[split_items $items 1]
    }
  }
  return $groups
}

# Put a tap buffer at the centre of each group of register clock pins
proc add_taps {name groups} {
  set block [ord::get_db_block]
  set endpoints {}
  set index 0
  foreach items $groups {
    lassign [centroid $items] x y
    set tap_net [odb::dbNet_create $block ${name}_$index]
    set feed_net [odb::dbNet_create $block ${name}_feed$index]
    foreach item $items {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $tap_net
    }
    set tap [add_clock_buffer ${name}_buffer$index sg13g2_buf_16 $feed_net $tap_net $x $y]
    lappend endpoints [list $x $y [$tap findITerm A]]
    lappend ::tap_nets [$tap_net getName]
    puts [format "cts: tap %s at (%.0f, %.0f) drives %d registers" [$tap getName] $x $y [llength $items]]
    incr index
  }
  return $endpoints
}

# Build a balanced branch from a net to its endpoints
# Every endpoint is reached through depth splits and one leaf buffer. Each
# buffer stands at the point of its endpoints' bounding box nearest to its
# parent, so that no path runs back on itself, and a branch or a leaf wire
# longer than 500 um gets repeaters on the way. A leaf drives at most
# leaf_size endpoints, because the kit's fanout limit of 8 binds here too.
proc clock_branch {name input_net endpoints depth {from {}}} {
  lassign [centroid $endpoints] x y
  if {[llength $from]} {
    set xs [lmap endpoint $endpoints {lindex $endpoint 0}]
    set ys [lmap endpoint $endpoints {lindex $endpoint 1}]
    set x [expr {min(max([lindex $from 0], [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max([lindex $from 1], [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  }
  if {[llength $from] && abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) > 500.0} {
    set input_net [clock_line ${name}_line $input_net {*}$from $x $y]
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  add_clock_buffer ${name}_buffer sg13g2_buf_16 $input_net $net $x $y
  lappend ::trunk_nets $name
  if {$depth == 0} {
    set index 0
    foreach endpoint $endpoints {
      lassign $endpoint endpoint_x endpoint_y iterm
      set leaf_net $net
      if {abs($endpoint_x - $x) + abs($endpoint_y - $y) > 500.0} {
        set leaf_net [clock_line ${name}_reach$index $net $x $y $endpoint_x $endpoint_y]
      }
      incr index
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    return
  }
  set index 0
  foreach half [split_items $endpoints] {
    if {[llength $half]} {
      clock_branch ${name}_$index $net $half [expr {$depth - 1}] [list $x $y]
    }
    incr index
  }
}

# Find the depth of a balanced branch
proc branch_depth {count leaf_size} {
  set depth 0
  while {$count > $leaf_size * (1 << $depth)} {
    incr depth
  }
  return $depth
}

# Find the sink clock pins below an endpoint
# The walk passes buffers, delay cells and clock gates.
proc endpoint_sinks {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
    set nets [list [[$inst findITerm X] getNet]]
  } elseif {[string match sg13g2_*lgcp* $master]} {
    set nets [list [[$inst findITerm GCLK] getNet]]
  } else {
    return [list $iterm]
  }
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[string match sg13g2_buf* $load_master] || [string match sg13g2_dlygate* $load_master]} {
        lappend nets [[$load_inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp* $load_master]} {
        lappend nets [[$load_inst findITerm GCLK] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Index the timer's clock pins by name
# The timer and the database escape brackets differently, so names are
# compared without escapes.
proc index_clock_pins {} {
  set ::clock_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"] {
    dict set ::clock_pins [string map {\\ {}} [get_full_name $pin]] $pin
  }
}

# Find the mean arrival at database pins
# Pins that no clock edge reaches, behind a test-mode constant, are left out.
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![dict exists $::clock_pins $name]} {
      continue
    }
    set arrival [get_property [dict get $::clock_pins $name] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Put a buffer ahead of a pin on its own net
proc insert_ahead {name master iterm} {
  set block [ord::get_db_block]
  set input_net [$iterm getNet]
  set net [odb::dbNet_create $block $name]
  $iterm disconnect
  $iterm connect $net
  lassign [pin_location $iterm] x y
  add_clock_buffer ${name}_buffer $master $input_net $net $x [expr {$y + 3.0}]
}

# Split clock nets with more loads than the kit's fanout limit
# The tree builder can give a root more than eight loads (16 on a gated
# branch of the engine), so its loads are split by place behind buffers.
proc split_wide_clock_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} {
      continue
    }
    set groups [list [lmap iterm $loads {concat [pin_location $iterm] [list $iterm]}]]
    while {[llength [lindex $groups 0]] > 8} {
      set groups [concat {*}[lmap group $groups {list {*}[split_items $group]}]]
    }
    if {[llength $groups] > 8} {
      error "cts: [$net getName] has [llength $loads] loads, too many to split once"
    }
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      set split_net [odb::dbNet_create $block [$net getName]_split$index]
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $split_net
      }
      add_clock_buffer [$net getName]_split${index}_buffer sg13g2_buf_8 $net $split_net $x $y
      incr index
    }
    puts "cts: split [$net getName] with [llength $loads] loads into $index"
    incr count
  }
  return $count
}

# Move a late endpoint one level up its branch
# The pin joins the net that feeds its leaf buffer, one buffer earlier. A leaf
# left with no load is removed.
proc lift_endpoint {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    return 0
  }
  set parent [[$buffer findITerm A] getNet]
  set loads [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] >= 8 || [llength [$parent getBTerms]]} {
    return 0
  }

  $iterm disconnect
  $iterm connect $parent
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# Delay early endpoints to the latest one
# Each endpoint is a list of x, y, pin and the delay inside it (an engine's
# insertion). Buffers go ahead of an early pin until its sinks' mean arrival
# is within a buffer's delay below the aim, which is the latest endpoint
# unless given. With lift set, endpoints more than 0.25 ns later than the
# middle one are first moved up their branch, up to lift times.
# Each endpoint's delay per buffer is measured as it goes, because it depends
# on the pin that the buffer drives, and the first guess is high to avoid
# overshooting. The first buffer ahead of a far pin can gain almost nothing,
# since it takes the pin's load off the long wire, so a measured step is never
# taken below 0.06 ns. Each pass starts from a legal placement, because
# legalizing a pile of new buffers moved some endpoints by 0.6 ns at the top.
proc balance_endpoints {name endpoints {aim ""} {lift 0}} {
  set fixed_aim $aim
  set sinks {}
  set steps {}
  set added {}
  set before {}
  foreach endpoint $endpoints {
    lappend sinks [endpoint_sinks [lindex $endpoint 2]]
    lappend steps 0.15
    lappend added 0
    lappend before ""
  }
  for {set pass 1} {$pass <= 10} {incr pass} {
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    foreach endpoint $endpoints endpoint_sinks $sinks {
      set arrival [mean_arrival $endpoint_sinks]
      lappend arrivals [expr {$arrival eq "" ? "" : $arrival + [lindex $endpoint 3]}]
    }
    set known [lmap arrival $arrivals {expr {$arrival eq "" ? [continue] : $arrival}}]
    set sorted [lsort -real $known]
    if {$fixed_aim ne ""} {
      set aim $fixed_aim
    } elseif {$lift} {
      set aim [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] + 0.25}]
    } elseif {$aim eq ""} {
      set aim [lindex $sorted end]
    }
    puts [format "cts: %s pass %d, endpoints from %.3f to %.3f ns, aim %.3f ns" $name $pass \
      [tcl::mathfunc::min {*}$known] [tcl::mathfunc::max {*}$known] $aim]
    if {$pass == 1} {
      foreach endpoint $endpoints arrival $arrivals endpoint_sinks $sinks {
        set iterm [lindex $endpoint 2]
        puts [format "cts: %s endpoint %s/%s, %d sinks at %s ns" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength $endpoint_sinks] $arrival]
      }
    }
    if {$pass == 1 && $lift} {
      set lifted 0
      foreach endpoint $endpoints arrival $arrivals {
        if {$arrival ne "" && $arrival > $aim + 0.1 && [lift_endpoint [lindex $endpoint 2]]} {
          incr lifted
        }
      }
      if {$lifted} {
        puts "cts: $name lifted $lifted late endpoints one level"
        set aim ""
        incr pass -1
        incr lift -1
        continue
      }
      set lift 0
      if {$fixed_aim eq ""} {
        set aim [lindex $sorted end]
      }
    }
    set total 0
    for {set index 0} {$index < [llength $endpoints]} {incr index} {
      set arrival [lindex $arrivals $index]
      if {$arrival eq ""} {
        continue
      }
      if {[lindex $added $index] > 0} {
        set gained [expr {($arrival - [lindex $before $index]) / [lindex $added $index]}]
        lset steps $index [expr {min(0.25, max(0.06, $gained))}]
      }
      set step [lindex $steps $index]
      set pads [expr {int(($aim - $arrival) / $step + ([lindex $added $index] > 0 ? 0.3 : 0.0))}]
      lset added $index [expr {max(0, $pads)}]
      lset before $index $arrival
      for {set pad 0} {$pad < $pads} {incr pad} {
        insert_ahead ${name}_pad[incr ::pad_count] sg13g2_buf_4 [lindex $endpoints $index 2]
      }
      incr total [expr {max(0, $pads)}]
    }
    if {$total == 0} {
      break
    }
    puts "cts: $name pass $pass added $total buffers"
  }
}

# Build the tree
# A level's clock script builds the upper levels by itself and runs the tree
# builder on its tap nets. Without one the tree builder builds it all.
set trunk_nets {}
set tap_nets {}
set pad_count 0
rules_padding
set cts_options {-buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} -root_buf sg13g2_buf_16
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
  -distance_between_buffers 100 -apply_ndr none}
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
} else {
  clock_tree_synthesis {*}$cts_options
}
puts "cts: tree built after [expr {[clock seconds] - $start}] s"

# Give the trunk its rule
# The trunk runs from the clock port to the first net that branches to more
# than one buffer, and takes every upper net that the level's script built.
# The global router keeps clock nets above the leaves on Metal4 and Metal5.
rules_trunk_ndr
set rule [$block findNonDefaultRule clock_trunk]
foreach clock_port [get_ports -quiet {clk_core clk_ring clk_wc}] {
  set net [$block findNet [get_full_name $clock_port]]
  while {$net ne "NULL"} {
    lappend trunk_nets [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set next "NULL"
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
}
set trunk_count 0
foreach name [lsort -unique $trunk_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule $rule
    incr trunk_count
  }
}
puts "cts: clock_trunk rule on $trunk_count nets"

# Legalize the tree's buffers
rules_padding
detailed_placement

# Time against the tree
# Port budgets follow the tree, so the constraints are read again now that the
# clock is propagated.
set ::clock_tree_built 1
read_constraints constraints/$level/flow.sdc
estimate_parasitics -placement
report_clock_latency -clock [all_clocks] > $build/cts_latency.rpt
report_clock_skew > $build/cts_skew.rpt
puts "cts: skew before repair"
report_clock_skew

# Repair setup, then hold at the fast corner
repair_timing -setup -setup_margin $setup_band -max_passes 50
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_band -allow_setup_violations
puts "cts: timing repaired after [expr {[clock seconds] - $start}] s"

# Legalize the repairs
global_connect
rules_padding
detailed_placement

# Keep the trunk's buffers off the Metal4 straps
# The trunk is drawn on Metal4 and Metal5 from a via stack inside each buffer
# pin (flow/trunk_route.py), and under a strap a pin has no room for the
# stack: three of the top's trunk buffers stood under one in top-route-11.
# A buffer is moved clear of the strap by a margin and legalized again.
proc strap_spans {} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4" && [$box getDY] > [$box getDX]} {
          lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

proc straps_under {inst spans margin} {
  set box [$inst getBBox]
  set hits {}
  foreach span $spans {
    lassign $span sx1 sx2 sy1 sy2
    if {$sx1 < [$box xMax] + $margin && $sx2 > [$box xMin] - $margin && $sy1 < [$box yMax] && $sy2 > [$box yMin]} {
      lappend hits $span
    }
  }
  return $hits
}

source flow/tcl/trunk.tcl
set strap_margin [expr {round(1.2 * $dbu)}]
set spans [strap_spans]
set trunk_buffers {}
foreach net [dict values [trunk_nets $block $level]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      dict set trunk_buffers [$inst getName] $inst
    }
  }
}
set held {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved 0
  dict for {name inst} $trunk_buffers {
    set hits [straps_under $inst $spans $strap_margin]
    if {[llength $hits] == 0} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set core [$block getCoreArea]
    set push [expr {$strap_margin * $pass}]
    set best ""
    foreach hit $hits {
      foreach x [list [expr {[lindex $hit 0] - $push - $width}] [expr {[lindex $hit 1] + $push}]] {
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
          continue
        }
        set clear 1
        foreach span $spans {
          lassign $span sx1 sx2 sy1 sy2
          if {$sx1 < $x + $width + $strap_margin && $sx2 > $x - $strap_margin && $sy1 < [$box yMax] && $sy2 > [$box yMin]} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq "" || abs($x - [$box xMin]) < abs($best - [$box xMin]))} {
          set best $x
        }
      }
    }
    if {$best eq ""} {
      error "cts: no place beside the Metal4 straps for $name"
    }
    # Snap to the row's sites, away from the strap, and hold the buffer there
    # while its neighbours are legalized: left movable, the legalizer put
    # the engine's root buffer back on its old site.
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == [$box yMin]} {
        set origin [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        set steps [expr {($best - $origin) / double($site)}]
        set best [expr {$origin + $site * int($best > [$box xMin] ? ceil($steps) : floor($steps))}]
        break
      }
    }
    puts [format "cts: %s moved from x %.2f to %.2f, clear of the strap at %.2f to %.2f" $name [expr {[$box xMin] / double($dbu)}] [expr {$best / double($dbu)}] [expr {[lindex $hits 0 0] / double($dbu)}] [expr {[lindex $hits 0 1] / double($dbu)}]]
    $inst setLocation [expr {int($best)}] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr moved
  }
  if {$moved == 0} {
    break
  }
  puts "cts: $moved trunk buffers moved off the Metal4 straps (pass $pass)"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set left 0
dict for {name inst} $trunk_buffers {
  if {[llength [straps_under $inst $spans $strap_margin]] > 0} {
    puts "cts: [$inst getName] still stands under a Metal4 strap"
    incr left
  }
}
if {$left > 0} {
  error "cts: $left trunk buffers stand under Metal4 straps"
}
puts "cts: [dict size $trunk_buffers] trunk buffers clear of the Metal4 straps"
check_placement -verbose
check_supplies

# Report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -corner slow > $build/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -corner fast >> $build/cts_timing.rpt
report_clock_skew >> $build/cts_skew.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Leave the mirroring to a session of its own
write_db $build/cts_legal.odb
puts "cts: done in [expr {[clock seconds] - $start}] s"
