# Third routed fixes stage
# The second round leaves faults that its repairs can't see, since they
# appear only once the nets are routed: setup on paths through the nets that
# its repairs create (below), and two more (top-route-7, signoff-top-11):
# - The hold repair that ends the second round put delay cells on the far
#   side of the snapshot store SRAM u_sram1 from its pins, and their wires run
#   round the macro: A_DIN[18] and A_DIN[22] saw 0.61 ns against the macro's
#   0.595. The repair's own estimate of such a net is its short straight span.
# - The router joined the diodes of net15650 to its gate only over Metal3, so
#   the buffer fanout8627 kept a ratio of 390 on Metal2 with three diodes
#   beside it, and the jumper rounds put no jumper.
# This round works on the second round's routed extraction: it repairs slew
# and load, then setup by sizing alone, buffers each macro input whose slew
# is near the macro's limit beside the pin, and sizes up the gates still over
# the antenna ratio, so that their own gate area brings the ratio under the
# limit whatever layer the diodes join on.
# The engine's second round left none of these until its tree was balanced on
# Metal4's wire figures: then one setup endpoint missed by 0.010 ns
# (u_update.load_u_real to narrow_high0[11], the engine's record run of the
# fifth closure pass), and the engine takes this round too.

set corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/eco_steps.tcl
set start [clock seconds]
read_db $build/eco2.odb
set ::clock_tree_built 1
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl
source $rules_platform/fastroute.tcl
set block [ord::get_db_block]
refuse_extracted $build/eco2.odb

source flow/tcl/extract.tcl
set_via_resistance
read_routed $build/eco2.spef
report_worst_slack -max
report_worst_slack -min
puts "eco3: extracted after [expr {[clock seconds] - $start}] s"

# Read the antenna ratios of the second round's wires
# Every detailed route below draws the wires with extended points afresh, and
# each such route of the release run of 1.0.1 took another net over its ratio
# (top-route-20). The gates whose ratio was within 15% of a limit on the
# wires of the second round are sized or buffered to 1.6 times the area that
# their ratio needs before this round routes. On the top of top-route-20, 158
# pins stood over 80% of a limit and 84 over 90%. The same margin serves the
# pins over a limit in the rounds below: a sg13g2_buf_4 put beside a scan
# input at 1.05 times the limit with a margin of 1.25 stood at 1.24 times
# after the next route (eco3-test-9).
check_antennas -verbose -report_file $build/eco3_antenna_near.rpt
set antenna_near 0.85

remove_fillers
note_instances
keep_trunk

global_route -allow_congestion -congestion_iterations 10

# A macro's input slew limit: the smallest max_transition of its Liberty at
# the slow corner, or none
proc macro_slew_limit {master_name} {
  global sram_dir level
  if {$master_name eq "abf_engine"} {
    set file build/abf_engine/views/abf_engine_slow.lib
  } else {
    set file $sram_dir/lib/${master_name}_slow_1p08V_125C.lib
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set limits {}
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)"?} $text] {
    lappend limits $value
  }
  if {![llength $limits]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$limits]
}

# Buffer each macro input near its slew limit beside the pin
# The buffer stands just outside the macro's edge nearest the pin, so the
# routed wire round the macro ends at the buffer and the pin sees a short net.
proc buffer_macro_inputs {fraction} {
  set count 0
  set inserted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set limit [macro_slew_limit [$master getName]]
    if {$limit eq ""} {
      puts "eco3: [$master getName] gives no input slew limit, so [$inst getName] is left alone"
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      incr count
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew <= $fraction * $limit} {
        continue
      }
      # Place the buffer 4 um outside the edge nearest the pin
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set gap [ord::microns_to_dbu 4]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance buffer_x buffer_y
      set location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]
      set net [[$iterm getNet] getName]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net] -load_pins $pin -location $location \
        -buffer_name macro_input$inserted -net_name macro_input_net$inserted
      puts "eco3: [get_full_name $pin] at [format %.3f $slew] ns against [format %.4f $limit], buffered at $location"
      incr inserted
    }
  }
  puts "eco3: $inserted of $count macro inputs buffered, over [expr {round($fraction * 100)}]% of their limit"
}

# Each cell's antenna gate area for each input pin, from the cell library's LEF
proc read_gate_areas {} {
  global rules_platform
  set handle [open $rules_platform/lef/sg13g2_stdcell.lef]
  set areas [dict create]
  set macro ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$macro ne "" && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      dict set areas $macro $pin $area
    }
  }
  close $handle
  if {![dict size $areas]} {
    error "eco3: no ANTENNAGATEAREA in $rules_platform/lef/sg13g2_stdcell.lef"
  }
  return $areas
}

# The pins of an antenna report over a rule, each with its worst ratio over
# the required ratio
# With a threshold, the pins of a verbose report over that share of a rule,
# except those that an engine drives, whose gates get buffers of their own.
proc antenna_pins {report {threshold ""}} {
  set pins [dict create]
  set handle [open $report]
  set pin ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[string first "ratio:" $line] < 0} {
      regexp {^\s*Pin:\s+(\S+)} $line -> pin
      continue
    }
    if {[regexp {^\s*Required ratio:\s+([0-9.]+)(.*)$} $line -> required rest]} {
      if {$threshold eq ""} {
        if {![string match "*(VIOLATED)*" $rest]} {
          continue
        }
        if {$pin eq "" || $ratio eq "" || $required <= 0} {
          error "eco3: can't read the violation at \"$line\" in $report"
        }
      } elseif {$required <= 0 || $ratio eq ""} {
        continue
      }
      set factor [expr {$ratio / $required}]
      if {$threshold ne "" && $factor <= $threshold} {
        continue
      }
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $factor} {
        dict set pins $pin $factor
      }
    } elseif {[regexp {ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    }
  }
  close $handle
  if {$threshold ne ""} {
    set block [ord::get_db_block]
    foreach pin_name [dict keys $pins] {
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin_name]] getNet]}]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "abf_engine"} {
        dict unset pins $pin_name
      }
    }
  }
  return $pins
}

# Size the driver of a net one drive up in its family
# A gate sized up for its antenna ratio, or a buffer put beside it, loads the
# net's driver the more, and the ECO rounds read that load on estimates: in
# the release run of 1.0 two sg13g2_buf_1 drivers were left at 339.9 fF and
# 303.9 fF against their 300 fF by such gates (signoff-top-16). Sizing keeps
# the wires.
proc upsize_driver {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    upsize_instance [$driver getInst] "drives [$net getName]"
  }
}

proc upsize_instance {inst why} {
  global gate_areas
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> family drive] || ![dict exists $gate_areas $master]} {
    puts "eco3: [$inst getName] ($master) $why and has no family to size in"
    return
  }
  set pins [lsort [dict keys [dict get $gate_areas $master]]]
  set best ""
  dict for {candidate candidate_pins} $gate_areas {
    if {[regexp {^(.*)_([0-9]+)$} $candidate -> candidate_family candidate_drive] && $candidate_family eq $family
        && $candidate_drive > $drive && [lsort [dict keys $candidate_pins]] eq $pins
        && ($best eq "" || $candidate_drive < [lindex $best 1])} {
      set best [list $candidate $candidate_drive]
    }
  }
  if {$best eq ""} {
    puts "eco3: [$inst getName] ($master) $why and has no larger drive"
    return
  }
  if {[catch {replace_cell [$inst getName] [lindex $best 0]} message]} {
    puts "eco3: [$inst getName] not sized to [lindex $best 0]: $message"
    return
  }
  puts "eco3: [$inst getName] $why, $master sized to [lindex $best 0]"
}

# Size up each gate over the antenna ratio
# The gate takes the smallest cell of its family (the same name up to the
# drive strength, with the same pins) whose gate area on that pin brings the
# ratio to the limit over the margin. Returns the pins that no cell serves.
proc size_antenna_gates {report margin {threshold ""}} {
  global gate_areas
  set block [ord::get_db_block]
  set left {}
  dict for {pin_name factor} [antenna_pins $report $threshold] {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set mterm_name [file tail $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco3: no instance $inst_name in the antenna report's $pin_name"
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_areas $master $mterm_name] || ![regexp {^(.*)_[0-9]+$} $master -> family]} {
      lappend left $pin_name
      continue
    }

    # Leave the clock tree's cells at their sizes, which balance the tree
    # A balance buffer sized from sg13g2_buf_4 to sg13g2_buf_16 at the engine
    # of the second release run left one setup endpoint at -0.00056 ns.
    set net [[$inst findITerm $mterm_name] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend left $pin_name
      continue
    }
    set needed [expr {[dict get $gate_areas $master $mterm_name] * $factor * $margin}]
    set pins [lsort [dict keys [dict get $gate_areas $master]]]
    set best ""
    dict for {candidate candidate_pins} $gate_areas {
      if {[regexp {^(.*)_[0-9]+$} $candidate -> candidate_family] && $candidate_family eq $family \
          && [lsort [dict keys $candidate_pins]] eq $pins && [dict get $candidate_pins $mterm_name] >= $needed \
          && ($best eq "" || [dict get $candidate_pins $mterm_name] < [dict get $gate_areas $best $mterm_name])} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      lappend left $pin_name
      continue
    }
    if {[catch {replace_cell $inst_name $best} message]} {
      puts "eco3: $inst_name not sized to $best: $message"
      lappend left $pin_name
      continue
    }
    puts "eco3: $pin_name at [format %.2f $factor] times the limit, $master sized to $best"
    upsize_driver [[$inst findITerm $mterm_name] getNet]
  }
  return $left
}

# Repair loads, then setup by sizing, then buffer the macro inputs
# The second round times the nets that its repairs create without their
# wires, so a path that it repairs can come back slower once routed: on the
# top of top-route-9, the reset fanout tree from rst_core_n to the merge
# unit's buffers, 17 stages under its 8.68 ns set_max_delay, read +0.05 ns
# there and -0.29 ns on the routed extraction. Sizing keeps every wire, so the
# extraction stays true for the sized nets.
# Loads are repaired first, on the same extraction, with a margin of 10%:
# the top of top-route-10 left one sounding register driving 319 fF against
# 300 (signoff-top-14).
set gate_areas [read_gate_areas]
# Size up each driver near or over its load limit on the routed extraction
# The round's load repair below reads the nets on estimates once the global
# route is incremental, and kept wire14876 (sg13g2_buf_1) at 303.9 fF against
# 300 on its second-round wire in the release run of 1.0 (signoff-top-16).
# Sizing keeps the wire and raises the limit.
# The report lists one pin unless given a count: with -violators alone it
# named only the sounding register at 339.3 fF, and left wire14829
# (sg13g2_buf_1) at 300.8 fF against 300 on the same extraction
# (signoff-top-20). The report is sorted by slack, so the 2000 worst pins hold
# every driver within 10% of a limit of 0.3 pF or more. The count was 500
# until the capacitance band raised every load at the slow corner by 15%.
# The band covers the small changes of this round's own routing.
set load_margin $load_band
tee -variable load_report -quiet {report_check_types -max_capacitance -max_count 2000 -digits 5 -no_line_splits}
set load_lines [regexp -all -line {\((VIOLATED|MET)\)\s*$} $load_report]
set load_pins [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $load_report]
if {$load_lines == 0 || [llength $load_pins] != 5 * $load_lines} {
  error "eco3: [expr {[llength $load_pins] / 5}] of $load_lines lines of the load report read"
}
# The last pin listed must lie outside the margin of the largest limit
if {$load_lines == 2000 && [lindex $load_pins end] <= (1 - $load_margin) * 0.3} {
  error "eco3: the 2000 worst load pins end at a slack of [lindex $load_pins end] pF; raise the count"
}
foreach {match pin_name limit load slack} $load_pins {
  if {$load <= $load_margin * $limit} {
    continue
  }
  # The report gives names without the database's escapes of brackets
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco3: no instance $inst_name for $pin_name in the load report"
  }
  upsize_instance $inst "is at [format %.1f [expr {1000 * $load}]] fF against [format %.0f [expr {1000 * $limit}]] at $pin_name"
}
# Buffer every gate that an engine's output drives, beside the gate
# An engine's output pin is on Metal3 and the abstract gives it no diffusion,
# and in the process the Metal2 of a net from an engine to a link register
# meets the driver's diffusion only once Metal3 is drawn. Every detailed
# route takes up and draws again the 2,221 wires with extended points, the
# engines' nets among them, and in the release run of 1.0.1 each of the five
# antenna rounds left another such net over the ratio on Metal2, the last
# u_link0.engine_det_data[30] at 247.71 against 200 (top-route-20,
# signoff-top-25). A sg13g2_buf_16 beside the gate carries 6.4 times the
# gate area of a sg13g2_sdfrbpq_1 data input, and the net from the buffer to
# the register is a few microns long. The largest gate area that such a
# net has needed is 1.04 um2 (eco3-test-7), and a sg13g2_buf_8 (0.73 um2)
# left two nets over the ratio (eco3-test-8). A gate with as much gate area
# as the buffer is left alone, since buffering the buffers that earlier
# repairs put on the links' neighbour nets raised their ratios (eco3-test-7).
proc buffer_engine_outputs {} {
  global gate_areas
  set block [ord::get_db_block]
  set buffer_area [dict get $gate_areas sg13g2_buf_16 A]
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "abf_engine"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        set mterm_name [[$sink getMTerm] getName]
        if {[$sink isInputSignal] && ![$master isBlock] && [dict exists $gate_areas [$master getName] $mterm_name]
            && [dict get $gate_areas [$master getName] $mterm_name] < $buffer_area} {
          lappend sinks [list [$net getName] [$sink getInst] $mterm_name [$sink getBBox]]
        }
      }
    }
  }
  set inserted 0
  foreach sink $sinks {
    lassign $sink net_name inst mterm_name box
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set pin [get_pins "[$inst getName]/$mterm_name"]
    if {[llength $pin] != 1} {
      error "eco3: [$inst getName]/$mterm_name names [llength $pin] pins"
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins $pin -location $location \
      -buffer_name engine_output$inserted -net_name engine_output_net$inserted
    incr inserted
  }
  if {$inserted == 0 && $::level eq "abf"} {
    error "eco3: no gate found on the engines' outputs"
  }
  puts "eco3: $inserted gates on the engines' outputs buffered"
}

# A pin that no larger cell of its family serves gets a buffer beside it
# whose input's gate area brings the ratio to the limit over the margin, so
# that the long wire ends at that gate. Diodes go only where no buffer is
# large enough. In the release run of 1.0 (top-route-12) three diode rounds
# left a flop's scan input at a ratio of 300 against 200 on Metal2, the
# diodes joined on Metal3 as in top-route-7, and each round loaded the net
# again.
proc buffer_antenna_pins {pins report margin {threshold ""}} {
  global gate_areas antenna_buffers
  set factors [antenna_pins $report $threshold]
  set buffers [lsort -command {apply {{a b} {
    expr {[dict get $::gate_areas $a A] < [dict get $::gate_areas $b A] ? -1 : 1}
  }}} [lmap master [dict keys $gate_areas] {expr {[regexp {^sg13g2_buf_[0-9]+$} $master] ? $master : [continue]}}]]
  set left {}
  foreach pin_name $pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set mterm_name [file tail $pin_name]
    set inst [[ord::get_db_block] findInst $inst_name]
    set master [[$inst getMaster] getName]
    if {![dict exists $gate_areas $master $mterm_name] || ![dict exists $factors $pin_name]} {
      lappend left $pin_name
      continue
    }
    set needed [expr {[dict get $gate_areas $master $mterm_name] * [dict get $factors $pin_name] * $margin}]
    set chosen ""
    foreach buffer $buffers {
      if {[dict get $gate_areas $buffer A] >= $needed} {
        set chosen $buffer
        break
      }
    }
    set iterm [$inst findITerm $mterm_name]
    if {$chosen eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend left $pin_name
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr antenna_buffers
    insert_buffer -buffer_cell $chosen -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin_name] \
      -location $location -buffer_name antenna_buffer$antenna_buffers -net_name antenna_buffer_net$antenna_buffers
    puts "eco3: $pin_name at [format %.2f [dict get $factors $pin_name]] times the limit, $chosen inserted beside it"
    upsize_driver $net
  }
  return $left
}

set antenna_buffers 0

# Repair slew, load and fanout, and size up the buffers that the repair adds
# Nothing times the round's new buffers on routed wires before sign-off. A
# sg13g2_buf_1 that the load round put on a net of two registers and six
# diodes drove 310.4 fF against its 300 fF once routed (eco3-test-10), so
# each new sg13g2_buf_1 or sg13g2_buf_2 becomes a sg13g2_buf_4, whose limit
# is 1.2 pF.
proc repair_design_sized {} {
  global design_band_percent
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set status [catch {repair_design -slew_margin $design_band_percent -cap_margin $design_band_percent} message]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]] && $master in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$inst getName] sg13g2_buf_4
      puts "eco3: [$inst getName], new from the repair, sized from $master to sg13g2_buf_4"
    }
  }
  return -code $status $message
}

# Open an incremental global route on fresh global routes
# An incremental route opened after another had ended kept stale routes of
# nets whose cells the legalizer had moved, and repair_design stopped on them
# (RSZ-0074 on net9516, the engine's third round in the second release run),
# so each repair starts from a whole global route.
proc start_repair_route {} {
  global_route -allow_congestion -congestion_iterations 10
  global_route -start_incremental
}

start_repair_route
repair_design_sized
legalize_changed
global_route -end_incremental

# Repair setup on the global routes of the buffers that repair_design added
# Timed in the same incremental route, their nets read short: a sg13g2_buf_1
# that it put on 8 loads of the merge unit's read select left the round at
# +0.08 ns by its count, and the extraction of its layout at -0.65 ns
# (eco3-test-3).
start_repair_route
set near [size_antenna_gates $build/eco3_antenna_near.rpt 1.6 $antenna_near]
if {[llength $near]} {
  set near [buffer_antenna_pins $near $build/eco3_antenna_near.rpt 1.6 $antenna_near]
}
puts "eco3: [llength $near] gates near the antenna ratio left as they are"
buffer_engine_outputs
repair_timing -setup -setup_margin $setup_band -max_passes 50 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
report_worst_slack -max
report_worst_slack -min
buffer_macro_inputs 0.8
legalize_changed
global_route -end_incremental
puts "eco3: took up the wires of [take_up_changed] nets"
take_up_extended
file delete $build/eco3_drc.rpt
restore_trunk
detailed_route -output_drc $build/eco3_drc.rpt -droute_end_iter 64 -verbose 1

# Size up the gates still over the antenna ratio
# Diodes go only to pins that no cell of the gate's family serves. At most
# five rounds, each routing the changed nets afresh.
# The sizing and the buffers are made within an incremental global route, so
# that a new buffer's net has a guide: without one the router left the net
# from such a buffer to a flop's scan input open, and reported no fault
# (top-route-14, signoff-top-18).
# A gate sized up for its antenna ratio loads its driver the more: in the
# release run of 1.0 a buffer sized from sg13g2_buf_8 to sg13g2_buf_16 left
# its sg13g2_buf_1 driver at 339.9 fF against 300, and another sized from
# sg13g2_buf_1 to sg13g2_buf_8 its driver at 303.9 fF (signoff-top-16). So
# once the antennas are met, one round repairs load and slew. That round was
# once the last, and its reroute of an input port's net left a ratio of 574
# against 200 on Metal2 (top-route-15, signoff-top-19), so antenna rounds
# follow it while any net is over the ratio, up to five rounds in all.
# Each round opens one incremental route only.
set antenna_rounds 0
set loads_repaired 0
for {set round 1} {$round <= 5} {incr round} {
  set antenna_nets [check_antennas -report_file $build/eco3_antenna.rpt]
  if {$antenna_nets == 0 && ($antenna_rounds == 0 || $loads_repaired)} {
    break
  }
  note_instances
  start_repair_route
  set left {}
  if {$antenna_nets > 0} {
    check_antennas -verbose -report_file $build/eco3_antenna_near.rpt
    set left [size_antenna_gates $build/eco3_antenna.rpt 1.6]
    if {[llength $left]} {
      set left [buffer_antenna_pins $left $build/eco3_antenna.rpt 1.6]
    }

    # Size the gates near the ratio too, without buffers, since no setup
    # repair follows
    size_antenna_gates $build/eco3_antenna_near.rpt 1.6 $antenna_near
    incr antenna_rounds
  } else {
    # The resizer stops on a stale global route after a detailed route in the
    # same session on some nets (RSZ-0074 on the engine's net9516, second
    # release run), and the sign-off's load check then judges the loads.
    if {[catch {repair_design_sized} message]} {
      puts "eco3: the repair of load and slew stopped: $message"
    }
    set loads_repaired 1
  }
  legalize_changed
  global_route -end_incremental
  if {[llength $left]} {
    puts "eco3: no buffer serves $left, so the round puts diodes"
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
    legalize_changed
  }
  puts "eco3: round $round ([expr {$antenna_nets > 0 ? "$antenna_nets antenna nets" : "loads"}]) took up the wires of [take_up_changed] nets"
  take_up_extended
  restore_trunk
  detailed_route -output_drc $build/eco3_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco3: [check_antennas -report_file $build/eco3_antenna.rpt] antenna nets left"

# Stop on a net that the router left without a wire
# The router reports no fault for a net that it did not route.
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
  error "eco3: [llength $open_nets] nets without a wire: [lrange $open_nets 0 9]"
}
puts "eco3: routed after [expr {[clock seconds] - $start}] s"

release_trunk
finish_eco eco3 $start
