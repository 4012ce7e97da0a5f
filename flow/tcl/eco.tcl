# Routed fixes stage
# The first round repairs the routed database on its extraction. The second
# round (eco2.tcl) repairs the first round's output on its own extraction.

if {![info exists eco_round]} {
  set eco_round 1
}
set eco_input [dict get {1 route 2 eco} $eco_round]
set eco_output [dict get {1 eco 2 eco2} $eco_round]
set corners {slow fast}
source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/eco_steps.tcl
set start [clock seconds]
read_db $build/$eco_input.odb
set ::clock_tree_built 1
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl
source $rules_platform/fastroute.tcl
set block [ord::get_db_block]

# Refuse a database that has been through the extractor
refuse_extracted $build/$eco_input.odb

# Read the routed extraction
# It comes from a session of its own, because the extractor rebuilds the
# wires, and the router then stops on them (DRT-1010) and loses their
# minimum-area patches.
source flow/tcl/extract.tcl
set_via_resistance
read_routed $build/$eco_input.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "eco: extracted after [expr {[clock seconds] - $start}] s"

# Note every instance's place, cell and nets
remove_fillers
note_instances
keep_trunk

# Split the nets that are still over the fanout limit
# The repair's buffer tree builder fails on some nets (RSZ-0075), and the
# top's second round left a reset net of 9 loads behind wire9464 against the
# limit of 8 (signoff-top-9). On each such net, a buffer beside its loads
# takes over the loads farthest from the driver.
proc split_fanout {limit} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set far {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend far [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
    }
    set moved [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr {[llength $loads] - $limit}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $moved {
      set iterm [lindex $entry 1]
      lappend pins {*}[get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set count [llength $moved]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    # Without names of its own, insert_buffer crashes while naming the buffer.
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name fanout_split$split -net_name fanout_split_net$split
    puts "eco: split [$net getName] ([llength $loads] loads), $count loads to a buffer at $location"
    incr split
  }
  puts "eco: $split nets split for fanout"
}

# Route the first round's output globally afresh
# The first round moves cells after its last global route, and a repair on
# such a net's stale route stops with RSZ-0074 (run engine-eco-6).
if {$eco_round > 1} {
  global_route -allow_congestion -congestion_iterations [expr {$level eq "abf" ? 10 : 50}]
  puts "eco: routed globally afresh after [expr {[clock seconds] - $start}] s"
}

# Repair on the extracted wires
# The second round keeps a margin on slew and load, because the nets that it
# reroutes come back longer than their global routes: the top's first round
# left loads up to 386 fF against 300 (signoff-top-7).
# At the top, 10% left loads of up to 338 fF and SRAM input slews of 0.74 ns
# against 0.60 after routing (signoff-top-8), and 30% still left three loads
# up to 332 fF and one slew of 0.61 ns (signoff-top-9): the sounding
# registers' channel nets came back with over half again their global
# routes' load, coupling included, so the top keeps 50%.
set design_margin [expr {$level eq "abf" ? 50 : $design_band_percent}]
set design_margins [expr {$eco_round > 1 ? [list -slew_margin $design_margin -cap_margin $design_margin] : {}}]
global_route -start_incremental
repair_design {*}$design_margins
repair_timing -setup -setup_margin $setup_band -max_passes 50 -skip_pin_swap -skip_gate_cloning
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_band -allow_setup_violations
legalize_changed
global_route -end_incremental
puts "eco: timing repaired after [expr {[clock seconds] - $start}] s"

# Repair the antennas that routing left
# Diodes go beside the gates they protect, and the router then takes up
# every changed net.
# Congestion is allowed in the repair's reroutes, because without it they
# try to clear the overflow that the global route accepted, and at the top
# they never ended.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
legalize_changed

# Repair slew and capacitance again
# The diodes load the nets that they protect, and on the engine one buffer
# then drove 436 fF against 300 and its loads saw 2.81 ns of slew.
global_route -start_incremental
repair_design {*}$design_margins
if {$eco_round > 1} {
  split_fanout 8
  # The buffers that this repair adds are timed on their global routes here.
  # The first round follows this repair with no setup repair.
  repair_timing -setup -setup_margin $setup_band -max_passes 50 -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_band -allow_setup_violations
}
legalize_changed
global_route -end_incremental

# Take up the wires of every net whose pins changed or moved, and wires
# with extended points
puts "eco: took up the wires of [take_up_changed] nets"
take_up_extended

# Route the nets without wires
# Nets that keep their wires are left alone in the router's first three
# passes, and later passes reroute only nets beside a fault.
file delete $build/${eco_output}_drc.rpt
restore_trunk
detailed_route -output_drc $build/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/${eco_output}_antenna.rpt

# Repair the antennas that the router left
# Rerouted nets can break the rule again, so each round puts diodes on the
# nets still over the ratio and routes them afresh, at most twice in the
# first round and four times in the second: the top's second round went from
# five nets to one in two (a clock net at a balance buffer, 271 against 200).
# The top's net from engine 3's cfg_out_data[0] to the ring interface kept a
# ratio of 458 with seven diodes at its gate (top-route-5), so the second
# round's last two antenna rounds put jumpers to a higher layer on such nets
# instead, and take up their wires so that the router follows the new routes.
set antenna_rounds [expr {$eco_round > 1 ? 4 : 2}]
for {set round 1} {$round <= $antenna_rounds && [check_antennas -report_file $build/${eco_output}_antenna.rpt] > 0} {incr round} {
  note_instances
  set rerouted 0
  if {$eco_round > 1 && $round > 2} {
    set jumpered [antenna_nets $build/${eco_output}_antenna.rpt]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion -jumper_only
    foreach net_name $jumpered {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "eco: antenna round $round put jumpers on [llength $jumpered] nets: $jumpered"
  } else {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion
  }
  legalize_changed
  incr rerouted [take_up_changed]
  puts "eco: antenna round $round took up the wires of $rerouted nets"
  restore_trunk
  detailed_route -output_drc $build/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "eco: [check_antennas -report_file $build/${eco_output}_antenna.rpt] antenna nets left"
puts "eco: routed after [expr {[clock seconds] - $start}] s"

# Fill, save, extract and report
release_trunk
finish_eco $eco_output $start
