# Clock tree stage

set corners {slow fast}
source flow/tcl/setup.tcl
set start [clock seconds]
read_db $build/place.odb
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl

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
# one at every 1000 um or less on the way.
proc clock_line {name input_net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 1000.0)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {$length * $stage / double($stages)}]
    set along_y [expr {min($walked, abs($y1 - $y0))}]
    set along_x [expr {$walked - $along_y}]
    set x [expr {$x0 + ($x1 >= $x0 ? $along_x : -$along_x)}]
    set y [expr {$y0 + ($y1 >= $y0 ? $along_y : -$along_y)}]
    set next [odb::dbNet_create [ord::get_db_block] ${name}_$stage]
    add_clock_buffer ${name}_buffer$stage sg13g2_buf_16 $net $next $x $y
    set net $next
  }
  return $net
}

# Split the core clock at the top
# The engines' own trees take about 2.3 to 2.8 ns at the slow corner, which
# the tree builder can't balance against a register. The partition pins get a
# tree of their own, and the top's sinks a second one whose root is delayed
# below to meet the engines' registers.
set clock_nets {}
if {$level eq "abf"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_net [$block findNet clk_core]
  set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set root_x [expr {[$port_box xMin] / double($dbu)}]
  set root_y [expr {[$port_box yMin] / double($dbu) - 30.0}]
  set top_net [odb::dbNet_create $block clk_core_top]
  foreach iterm [$core_net getITerms] {
    if {[[$iterm getInst] getName] ni {u_engine0 u_engine1 u_engine2 u_engine3}} {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  # Run the engines' trunk as an H from the port to the four partition pins
  # Repeaters stand up to 1000 um apart, and every pin is reached through the
  # same length and the same number of stages.
  set engine_pins {}
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set box [[[$block findInst $engine] findITerm clk_core] getBBox]
    lappend engine_pins [list $engine [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set xs [lsort -real -unique [lmap pin $engine_pins {lindex $pin 1}]]
  set ys [lsort -real -unique [lmap pin $engine_pins {lindex $pin 2}]]
  set west_x [expr {[lindex $xs 0] + 20.0}]
  set east_x [expr {[lindex $xs end] - 20.0}]
  set center_x [expr {($west_x + $east_x) / 2.0}]
  set center_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  # Buffer the port at once, because its driver is a small buffer
  set port_net [odb::dbNet_create $block clock_port]
  add_clock_buffer clock_port_buffer sg13g2_buf_16 $core_net $port_net $root_x [expr {$root_y + 10.0}]
  set trunk_net [odb::dbNet_create $block clock_trunk0]
  add_clock_buffer clock_trunk_root sg13g2_buf_16 $port_net $trunk_net $root_x $root_y
  set center_net [clock_line clock_trunk_center $trunk_net $root_x $root_y $center_x $center_y]
  foreach side_x [list $west_x $east_x] side {west east} {
    set side_net [clock_line clock_trunk_$side $center_net $center_x $center_y $side_x $center_y]
    foreach pin $engine_pins {
      lassign $pin engine pin_x pin_y
      if {abs($pin_x - $side_x) > 100.0} {
        continue
      }
      set pin_net [clock_line clock_trunk_$engine $side_net $side_x $center_y $side_x $pin_y]
      set iterm [[$block findInst $engine] findITerm clk_core]
      $iterm disconnect
      $iterm connect $pin_net
    }
  }
  set top_root [add_clock_buffer clock_top_root sg13g2_buf_16 $port_net $top_net $root_x [expr {$root_y - 10.0}]]
  lappend clock_nets clk_core_top clk_ring clk_wc

  # Gated branches get a tree only when they are listed
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  puts "cts: [llength $clock_nets] clock nets at the top"
}

# Build the tree
# The kit's fanout limit of 8 binds clock buffers too, so leaf clusters hold
# at most eight sinks. The top's trees span millimetres, where a buffer every
# 100 um would add about 0.1 ns for each, so their buffers stand further apart.
set buffer_distance [expr {$level eq "abf" ? 400 : 100}]
# The tree builder splits the list at spaces, so it gets a plain string.
set clock_net_option [expr {[llength $clock_nets] ? [list -clk_nets [join $clock_nets " "]] : {}}]
clock_tree_synthesis -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $buffer_distance -apply_ndr none {*}$clock_net_option
puts "cts: tree built after [expr {[clock seconds] - $start}] s"

# Delay the top's own sinks to the engines' registers
# Each engine's register arrival is its pin's arrival plus the middle of the
# insertion that its view gives. Delay cells go ahead of the top's root until
# the top's mean register arrival reaches the engines' mean.
if {$level eq "abf"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set handle [open build/abf_engine/views/abf_engine_[lindex $corners 0].lib]
  set view [read $handle]
  close $handle
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> engine_min]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> engine_max]} {
    error "cts: the engine view gives no clock tree path"
  }
  set engine_arrival 0.0
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    set engine_arrival [expr {$engine_arrival + [get_property [get_pins $engine/clk_core] arrival_max_rise] / 4.0}]
  }
  puts [format "cts: engine pins at %.2f ns" $engine_arrival]
  set engine_arrival [expr {$engine_arrival + ($engine_min + $engine_max) / 2.0}]
  set top_pins {}
  foreach pin [get_pins -of_objects [all_registers -clock clk_core] -filter "is_clock"] {
    if {![string match u_engine* [get_full_name $pin]]} {
      lappend top_pins $pin
    }
  }
  # Registers that no clock edge reaches, behind a test-mode constant, have no
  # arrival and are left out.
  proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e3} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      error "cts: no top register has a clock arrival"
    }
    return [expr {$sum / $count}]
  }
  set top_arrival [mean_arrival $top_pins]
  puts [format "cts: engine registers at %.2f ns, top registers at %.2f ns over %d pins" $engine_arrival $top_arrival [llength $top_pins]]
  set block [ord::get_db_block]

  # Find the register clock pins below a root
  # The walk passes buffers, delay cells and clock gates.
  # The timer and the database escape brackets differently, so names are
  # compared without escapes.
  set pins_by_name {}
  foreach pin $top_pins {
    dict set pins_by_name [string map {\\ {}} [get_full_name $pin]] $pin
  }
  proc root_sinks {root} {
    global pins_by_name
    set sinks {}
    set nets [list [[$root findITerm X] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_*lgcp* $master] && $pin_name eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } else {
          set name [string map {\\ {}} [$inst getName]]/$pin_name
          if {[dict exists $pins_by_name $name]} {
            lappend sinks [dict get $pins_by_name $name]
          }
        }
      }
    }
    return $sinks
  }

  # Delay each of the top's roots to the engines' registers
  # The tree builder clones the top's root for far sinks (the 198 snapshot
  # port registers at the west edge, which saw the clock 2.1 ns before the
  # mean in run signoff-top-3), so every root gets its own delay cells, beside
  # it, until its registers' mean arrival reaches the engines'.
  set roots {}
  foreach iterm [[[$top_root findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_root"} {
      lappend roots [$iterm getInst]
    }
  }
  foreach root $roots {
    set root_name [$root getName]
    set sinks [root_sinks $root]
    set arrival [mean_arrival $sinks]
    puts [format "cts: %s drives %d registers at %.2f ns" $root_name [llength $sinks] $arrival]
    set delay_count 0
    while {$arrival < $engine_arrival - 0.1 && $delay_count < 20} {
      set input_net [[$root findITerm A] getNet]
      # A net named as its instance would clash in SPEF, where a node is NET:N
      # and a pin is INSTANCE:PIN.
      set delay_net [odb::dbNet_create $block ${root_name}_delayed$delay_count]
      [$root findITerm A] disconnect
      [$root findITerm A] connect $delay_net
      lassign [$root getLocation] x y
      add_clock_buffer ${root_name}_delay$delay_count sg13g2_dlygate4sd1_1 $input_net $delay_net \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 4.0 * ($delay_count + 1)}]
      incr delay_count
      estimate_parasitics -placement
      set arrival [mean_arrival $sinks]
      puts [format "cts: %d delay cells ahead of %s, its registers at %.2f ns" $delay_count $root_name $arrival]
    }
  }
  puts [format "cts: top registers at %.2f ns" [mean_arrival $top_pins]]
}

# Give the trunk its rule
# The trunk runs from the clock port to the first net that branches to more
# than one buffer. The global router keeps every clock net above the leaves on
# Metal4 and Metal5.
rules_trunk_ndr
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach clock_port [get_ports -quiet {clk_core clk_ring clk_wc}] {
  set net [[ord::get_db_block] findNet [get_full_name $clock_port]]
  while {$net ne "NULL"} {
    $net setNonDefaultRule $rule
    puts "cts: trunk net [$net getName]"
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
repair_timing -setup -setup_margin 0.05 -max_passes 50
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
puts "cts: timing repaired after [expr {[clock seconds] - $start}] s"

# Legalize the repairs
global_connect
rules_padding
detailed_placement
optimize_mirroring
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

write_db $build/cts.odb
puts "cts: done in [expr {[clock seconds] - $start}] s"
