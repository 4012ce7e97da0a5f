# Fill keep-out of the critical nets

source flow/tcl/setup.tcl
set start [clock seconds]
set threshold [expr {[info exists ::env(KEEPOUT_SLACK)] ? $::env(KEEPOUT_SLACK) : 0.8}]
set odb_file [expr {[info exists ::env(KEEPOUT_ODB)] ? $::env(KEEPOUT_ODB) : "$build/final.odb"}]
set spef_file [expr {[info exists ::env(KEEPOUT_SPEF)] ? $::env(KEEPOUT_SPEF) : "$build/final_slow.spef"}]
set output [expr {[info exists ::env(KEEPOUT_OUT)] ? $::env(KEEPOUT_OUT) : "$build/fill_keepout.txt"}]
file delete $output
if {$corner ne "slow"} {
  error "fill keepout: the nets are chosen at the slow corner, not at $corner"
}

# Print a step with its time
proc step {text} {
  puts [format "fill keepout: %4d s %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the routed layout
read_db $odb_file
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "fill keepout: $odb_file has no routed signal net"
}
step "read $odb_file, $routed routed signal nets"

# Read the constraints and the final extraction at slow
# The final stage's slow copy already carries sign-off's capacitance scaling.
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
if {![file exists $spef_file]} {
  error "fill keepout: $spef_file is missing"
}
read_spef $spef_file
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers\.} $annotation -> unannotated]} {
  puts -nonewline $annotation
  error "fill keepout: no count in the parasitic annotation report"
}

# Allow the few drivers that the final stage leaves without parasitics too
# Nets of tie cells and abutted pins have no wire, so a few hundred of them
# are normal. A SPEF of another layout leaves most drivers unannotated.
if {$unannotated > 0.02 * $routed} {
  error "fill keepout: $unannotated drivers without parasitics from $spef_file"
}
set worst [sta::worst_slack -max]
if {$worst > 1e6} {
  error "fill keepout: no constrained setup path"
}
step [format "read %s, %d drivers without parasitics, setup WNS %.4f ns" $spef_file $unannotated $worst]

# Find the net that a pin or port drives
proc driven_net {pin is_port} {
  if {$is_port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
}

# Find the endpoints under the threshold and the nets on their worst paths
set ends [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 100000000 -endpoint_path_count 1]
set path_nets {}
foreach path_end $ends {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" || [get_property $pin is_port]} {
      set net [driven_net $pin [get_property $pin is_port]]
      if {$net ne "NULL"} {
        dict set path_nets [$net getName] 1
      }
    }
  }
}
step "[llength $ends] setup endpoints under $threshold ns, [dict size $path_nets] nets on their worst paths"

# Take every net whose driver has less slack than the threshold
# A driver's slack is that of the worst path through it, so this takes the
# nets of every path under the threshold, not only each endpoint's worst.
set chosen {}
set drivers 0
foreach {is_port objects} [list 0 [get_pins -hierarchical -filter "direction == output" *] 1 [get_ports -filter "direction == input" *]] {
  foreach pin $objects {
    incr drivers
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $threshold} {
      set net [driven_net $pin $is_port]
      if {$net ne "NULL"} {
        dict set chosen [$net getName] $net
      }
    }
  }
}
set missing {}
foreach name [dict keys $path_nets] {
  if {![dict exists $chosen $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "fill keepout: [llength $missing] nets of the worst paths have no driver under $threshold ns, such as [lindex $missing 0]"
}
step "$drivers drivers read, [dict size $chosen] nets under $threshold ns"

# Write the chosen nets' wire shapes in um, vias left out
set scale [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set results [open $output.partial w]
puts $results [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $scale}}]]
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set shapes 0
set unrouted 0
dict for {name net} $chosen {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $scale}}]
        puts $results [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] [[$shape getTechLayer] getName] {*}$box]
        dict incr layers [[$shape getTechLayer] getName]
        incr shapes
      }
    }
  }
}
close $results
if {[dict size $chosen] > 0 && $shapes == 0} {
  file delete $output.partial
  error "fill keepout: the [dict size $chosen] nets have no wire shapes"
}
file rename -force $output.partial $output
if {$shapes} {
  dict for {name count} $layers {
    step "$name $count shapes"
  }
}
step "wrote $shapes wire shapes of [expr {[dict size $chosen] - $unrouted}] nets to $output, $unrouted nets without a routed signal wire"
