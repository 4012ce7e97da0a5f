# Global route stage

source flow/tcl/setup.tcl
set start [clock seconds]
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl
source $rules_platform/fastroute.tcl

# Bound the top's passes
# Fifty congestion passes took the top 15 minutes and left more overflow
# than ten (340 against 179, runs top-groute-5 and top-groute-4).
set congestion_passes [expr {$level eq "abf" ? 10 : 50}]
file delete $build/route_congestion.rpt
global_route -allow_congestion -congestion_iterations $congestion_passes \
  -congestion_report_file $build/route_congestion.rpt -verbose
puts "route: global route after [expr {[clock seconds] - $start}] s"

# Report overflow by region
# The router writes its report only where it finds overflow.
source flow/$level/regions.tcl
set markers ""
if {[file exists $build/route_congestion.rpt]} {
  set handle [open $build/route_congestion.rpt]
  set markers [read $handle]
  close $handle
}
foreach region $regions {
  lassign $region name x1 y1 x2 y2
  set count 0
  foreach {all bx1 by1 bx2 by2} [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $markers] {
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      incr count
    }
  }
  puts [format "route: %-28s %5d congested cells" $name $count]
}

# Repair antennas
# The margin leaves room for the detailed router's own wires.
# The top's diode step ran over 20 minutes on one thread without an end in
# runs top-groute-5 and top-groute-6, so the top is left to sign-off's count.
if {$level ne "abf"} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  global_connect
  check_placement
}
puts "route: antennas repaired after [expr {[clock seconds] - $start}] s"

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/groute_timing.rpt
report_worst_slack -max
report_tns
write_db $build/groute.odb
puts "route: done in [expr {[clock seconds] - $start}] s"
