# Clock leaves stage of the top
# The tree stage gathers the sinks of a clock gate's leaf buffers by place.
# In the merge unit's first detection buffer each entry's 56 registers lie
# spread over about 640 x 400 um, so a few leaf nets of sg13g2_buf_16 span
# 420 um, and their far registers saw a clock slew of
# up to 185 ps at the typical corner against the specification's 150 ps
# (signoff-top-33, 24 pins over, all in that buffer), 95 ps of it in the
# leaf wire. No other register of the top read over 100 ps.
# This round works on the third round's routed database and extraction. On
# each leaf net with a register over the cut below, the sinks farther from
# the leaf buffer than half the farthest one's distance (all of them, where
# the leaf buffer stands at the group's edge) move to a new sg13g2_buf_16 at
# their centroid, which the leaf net drives. The rest of the
# tree and every other net keep their wires, and the router draws only the
# nets that changed. The round stops with an error if any register is still
# over the band of the limit on its own extraction.

set corners {typ fast}
source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/eco_steps.tcl
set start [clock seconds]
if {$level ne "abf"} {
  error "clock_leaves: the round is the top's"
}
read_db $build/eco3.odb
set ::clock_tree_built 1
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl
source $rules_platform/fastroute.tcl
set block [ord::get_db_block]
refuse_extracted $build/eco3.odb

source flow/tcl/extract.tcl
set_via_resistance
read_routed $build/eco3.spef
report_worst_slack -max
report_worst_slack -min
puts "clock_leaves: extracted after [expr {[clock seconds] - $start}] s"

# Clock slew limit at a register's clock pin, typical corner
# The specification's limit is 150 ps. The cut that selects a leaf net keeps
# 20% of it for the fill, which adds about 14% of wire capacitance to the
# engine's nets (fill-timing-9), and the round's check holds the load band
# of the other repairs.
set clock_slew_limit 0.150
set clock_slew_cut [expr {0.8 * $clock_slew_limit}]
set clock_slew_check [expr {$load_band * $clock_slew_limit}]

# Register clock pins over a slew, as {pin slew} pairs
# Only the typical and fast corners are loaded, so a pin's largest slew is
# the typical corner's.
proc slow_clock_pins {threshold} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $threshold} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

# A pin's place in database units
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set over [slow_clock_pins $clock_slew_cut]
puts "clock_leaves: [llength $over] register clock pins over [format %.0f [expr {1000 * $clock_slew_cut}]] ps"
set leaf_nets [dict create]
foreach entry $over {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "clock_leaves: [get_full_name $pin] is not on a clock net of the database"
  }
  dict set leaf_nets [$net getName] $net
  puts "clock_leaves: [get_full_name $pin] at [format %.1f [expr {1000 * $slew}]] ps on [$net getName]"
}

# Pass the database on unchanged when no leaf net needs the round
if {[dict size $leaf_nets] == 0} {
  write_db $build/clock_leaves.odb
  puts "clock_leaves: no leaf net to split, database passed on in [expr {[clock seconds] - $start}] s"
  exit
}

remove_fillers
note_instances
keep_trunk
global_route -allow_congestion -congestion_iterations 10
global_route -start_incremental

set inserted 0
dict for {net_name net} $leaf_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock_leaves: $net_name has no driver"
  }
  lassign [iterm_center $driver] driver_x driver_y
  set sinks {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [iterm_center $iterm] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend sinks [list $iterm $distance $x $y]
    set farthest [expr {max($farthest, $distance)}]
  }
  set moved {}
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink iterm distance x y
    if {$distance > $farthest / 2} {
      # The database escapes the brackets of a name, and the timer takes it
      # without the escapes
      lappend moved [string map {"\\" ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  # Where every sink is far, the leaf buffer stands at the group's edge, and
  # the new buffer drives them all from their centroid
  if {[llength $moved] == 0} {
    error "clock_leaves: no sink of $net_name lies beyond half the farthest one's distance"
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $moved]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $moved]}]]]
  set load_pins {}
  foreach name $moved {
    lappend load_pins {*}[get_pins $name]
  }
  if {[llength $load_pins] != [llength $moved]} {
    error "clock_leaves: [llength $load_pins] pins found for the [llength $moved] sinks of $net_name"
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins $load_pins -location $location \
    -buffer_name clock_leaf$inserted -net_name clock_leaf_net$inserted
  # insert_buffer may add a number to the names given, so the new net is
  # found through a moved sink
  set new_net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
  if {$new_net eq "NULL" || $new_net eq $net} {
    error "clock_leaves: the sinks of $net_name did not move to a new net"
  }
  $new_net setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $new_net setNonDefaultRule $rule
  }
  puts "clock_leaves: $net_name: [llength $moved] of [llength $sinks] sinks moved to [$new_net getName] at $location"
  incr inserted
}
puts "clock_leaves: $inserted leaf nets split"

legalize_changed
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
puts "clock_leaves: took up the wires of [take_up_changed] nets"
take_up_extended
file delete $build/clock_leaves_drc.rpt
restore_trunk
detailed_route -output_drc $build/clock_leaves_drc.rpt -droute_end_iter 64 -verbose 1

# Diodes on new nets over the antenna ratio, at most three rounds
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $build/clock_leaves_antenna.rpt]
  if {$antenna_nets == 0} {
    break
  }
  note_instances
  global_route -allow_congestion -congestion_iterations 10
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  legalize_changed
  global_route -end_incremental
  puts "clock_leaves: antenna round $round ($antenna_nets nets) took up the wires of [take_up_changed] nets"
  take_up_extended
  restore_trunk
  detailed_route -output_drc $build/clock_leaves_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $build/clock_leaves_antenna.rpt]
if {$antenna_nets} {
  error "clock_leaves: $antenna_nets antenna nets left"
}

# Stop on a net that the router left without a wire
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "clock_leaves: [llength $open_nets] nets without a wire: [lrange $open_nets 0 9]"
}
puts "clock_leaves: routed after [expr {[clock seconds] - $start}] s"

release_trunk
finish_eco clock_leaves $start

# Check the clock slew on the round's own extraction
set left [slow_clock_pins $clock_slew_check]
foreach entry $left {
  lassign $entry pin slew
  puts "clock_leaves: [get_full_name $pin] still at [format %.1f [expr {1000 * $slew}]] ps"
}
set worst 0
foreach pin [all_registers -clock_pins] {
  set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts "clock_leaves: largest register clock slew [format %.1f [expr {1000 * $worst}]] ps at the typical corner"
if {[llength $left]} {
  error "clock_leaves: [llength $left] register clock pins over [format %.0f [expr {1000 * $clock_slew_check}]] ps"
}
