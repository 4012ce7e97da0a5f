# Engine timing with metal fill

set out $::env(FILL_OUT)
set boxes $::env(FILL_BOXES)
set mode func
set start [clock seconds]
file mkdir $out
source flow/tcl/setup.tcl
puts "fill timing: $level at the $corner corner, [expr {$boxes eq "" ? "without fill" : "with the fill of $boxes"}]"

# Print a step with its time
proc step {text} {
  puts [format "fill timing: %4d s %s" [expr {[clock seconds] - $::start}] $text]
}

# Read the routed layout and its constraints
read_db $::env(FILL_ODB)
set ::clock_tree_built 1
read_constraints constraints/$level/$mode.sdc
step "read $::env(FILL_ODB)"

# Write the wires of every nth signal net
# They let the fill beside each of these nets be measured, in nm as the GDS.
set block [ord::get_db_block]
set scale [expr {[$block getDefUnits] / 1000.0}]
set every [expr {[info exists ::env(FILL_SAMPLE)] ? $::env(FILL_SAMPLE) : 0}]
if {$every > 0} {
  set results [open $out/sample_wires.txt w]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set index 0
  set sampled 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [incr index] % $every} {
      continue
    }
    incr sampled
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {round($value / $scale)}}]
          puts $results "[$net getName] [[$shape getTechLayer] getName] $box"
        }
      }
    }
  }
  close $results
  step "wrote the wires of $sampled nets, every ${every}th signal net"
}

# Add the fill as special wires of one grounded net
# The extractor treats the wires of a supply net as ground, which is the
# upper bound of the fill's capacitance, since floating fill couples in
# series. The file's first line gives the die of the GDS in nm, and every
# other line must parse and name a routing layer, or the run stops.
set added {}
if {$boxes ne ""} {
  set net [odb::dbNet_create $block FILL_VSS]
  if {$net eq "NULL"} {
    error "fill timing: the block already has a net FILL_VSS"
  }
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set handle [open $boxes]
  gets $handle line
  set die [$block getDieArea]
  set corners_nm [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {round($value / $scale)}}]
  set expected "die $corners_nm"
  if {$line ne $expected} {
    error "fill timing: $boxes gives '$line' where the layout has '$expected'"
  }
  set line_number 1
  while {[gets $handle line] >= 0} {
    incr line_number
    if {![regexp {^(\w+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name x1 y1 x2 y2]} {
      error "fill timing: $boxes line $line_number does not parse: $line"
    }
    if {![info exists layers($name)]} {
      set layers($name) [[ord::get_db_tech] findLayer $name]
      if {$layers($name) eq "NULL" || [$layers($name) getType] ne "ROUTING"} {
        error "fill timing: $boxes line $line_number names no routing layer: $name"
      }
    }
    odb::dbSBox_create $swire $layers($name) [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
      [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] FILLWIRE
    dict incr added $name
  }
  close $handle
  if {[dict size $added] == 0} {
    error "fill timing: $boxes holds no fill"
  }
  dict for {name count} $added {
    step "added $count $name fill boxes to FILL_VSS"
  }
}
set results [open $out/fill.txt w]
dict for {name count} $added {
  puts $results "$name $count"
}
close $results

# Extract as the final stage does
source flow/tcl/extract.tcl
extract_routed $out/extracted.spef
step "extracted, read extracted_$corner.spef"

# Count drivers left without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers\.} $annotation -> unannotated]} {
  puts -nonewline $annotation
  error "fill timing: no count in the parasitic annotation report"
}
step "$unannotated drivers without parasitics"

# Write setup and hold
set results [open $out/timing.txt w]
puts $results "unannotated $unannotated"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  puts $results [format "%s_wns %.4f" $check $wns]
  puts $results [format "%s_tns %.4f" $check $tns]
  step [format "%s WNS %.4f ns, TNS %.4f ns" $check $wns $tns]

  # List every endpoint with its worst slack
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  if {[llength $ends] == 0} {
    error "fill timing: no $check paths"
  }
  set ends [lsort -real -index 0 $ends]
  step "[llength $ends] $check endpoints"
  set paths [open $out/${check}_endpoints.txt w]
  foreach end $ends {
    puts $paths [format "%.4f %s" {*}$end]
  }
  close $paths
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 4 > $out/${check}_paths.rpt
}
close $results

# List every pin's load and slew against its limit
# The limit is the tighter of the Liberty one and the constraints'. A line
# that does not parse stops the run.
foreach {check label} {max_capacitance Cap max_slew Slew} {
  sta::redirect_string_begin
  report_check_types -$check -max_count 100000000 -digits 5 -no_line_splits
  set report [sta::redirect_string_end]
  set rows {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq [string map {_ " "} $check] || [regexp "^Pin\\s+Limit\\s+$label\\s+Slack\$" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> name limit value slack state]} {
      error "fill timing: unparsed line in the $check report: $line"
    }
    if {$limit > 0} {
      lappend rows [list [expr {$value / $limit}] $value $limit $name]
    }
  }
  if {[llength $rows] == 0} {
    error "fill timing: the $check report lists no pin"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set listing [open $out/$check.txt w]
  foreach row $rows {
    puts $listing [format "%.5f %.5f %.5f %s" {*}$row]
  }
  close $listing
  step [format "%s: %d pins, largest %.1f%% of the limit at %s" $check [llength $rows] [expr {100 * [lindex $rows 0 0]}] [lindex $rows 0 3]]
}

# Measure the clock tree with the project's own scripts
set constraints constraints/$level
source scripts/clock_tree.tcl
source scripts/clock_slew.tcl
report_clock_skew -digits 4 > $out/clock_skew.rpt

step "done"
