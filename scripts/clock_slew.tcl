# Clock-tree slew

# Tell where the slew limit comes from
# The timer's slew check takes the tighter of the Liberty limits and any
# set_max_transition, so only the source of the limit is looked for here.
set clock_path_limit 0
foreach file [glob -nocomplain $constraints/*.sdc] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      puts "clock slew: [file tail $file] sets $line"
      set clock_path_limit 1
    }
  }
  close $handle
}
if {!$clock_path_limit} {
  puts "clock slew: no SDC in $constraints sets set_max_transition -clock_path, so the Liberty max_transition is the limit"
}

# Walk the clock network from every clock source
set tree {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending $source
  }
}
while {[llength $pending]} {
  set pin [lindex $pending end]
  set pending [lreplace $pending end end]
  set name [get_full_name $pin]
  if {[dict exists $tree $name]} {
    continue
  }
  dict set tree $name $pin
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set next [[$edges next] to_pin]
      if {[sta::is_clock $next] && ![dict exists $tree [get_full_name $next]]} {
        lappend pending $next
      }
    }
    $edges finish
  }
}
set nets {}
dict for {name pin} $tree {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL"} {
    dict set nets [get_full_name $net] $net
  }
}
puts "clock slew: [dict size $tree] clock-tree pins on [dict size $nets] nets"

# Check the slew of every pin on those nets
# Each net's slew report lists its pins with limit, slew and slack; a line
# that does not parse stops the check.
set checked {}
set worst ""
set violations 0
dict for {net_name net} $nets {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 1000000 -digits 4 -no_line_splits
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> name limit slew slack state]} {
      error "clock slew: unparsed line in the report of $net_name: $line"
    }
    if {![dict exists $tree $name]} {
      continue
    }
    dict set checked $name 1
    if {$state eq "VIOLATED"} {
      incr violations
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $slew $limit $name]
    }
  }
}
# An output that drives nothing (a tree builder's dummy load) has nothing to
# check and is counted apart.
set missing {}
set open_outputs 0
dict for {name pin} $tree {
  if {[dict exists $checked $name] || [get_property $pin is_port]} {
    continue
  }
  set pin_net [get_nets -quiet -of_objects $pin]
  if {[llength $pin_net] == 0 || [llength [get_pins -quiet -of_objects $pin_net]] < 2} {
    incr open_outputs
    continue
  }
  lappend missing $name
}
puts "clock slew: $open_outputs clock-tree outputs drive nothing"
if {[dict size $checked] == 0} {
  error "clock slew: no clock-tree pin has a slew check"
}
if {[llength $missing]} {
  error "clock slew: [llength $missing] clock-tree pins have no slew check, such as [lrange $missing 0 4]"
}

# Write the worst pin
set results [open $out/clock_slew_${mode}_$corner.txt w]
puts $results "limit_source [expr {$clock_path_limit ? "sdc" : "liberty"}]"
puts $results "pins [dict size $checked]"
puts $results "violations $violations"
puts $results [format "worst %.4f %.4f %.4f %s" {*}$worst]
close $results
puts [format "clock slew: %d pins checked, %d over the limit, worst slew %.3f ns against %.3f ns at %s" \
  [dict size $checked] $violations [lindex $worst 1] [lindex $worst 2] [lindex $worst 3]]
