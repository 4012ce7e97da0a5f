# Detailed route stage

source flow/tcl/setup.tcl
set start [clock seconds]
read_db $build/trunk.odb
set ::clock_tree_built 1
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl

# Fill the rows
# Decap cells break the first metal's spacing rule beside some cells, so only
# fill cells are used. Placed before routing, they route clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route
source $rules_platform/fastroute.tcl
detailed_route -output_drc $build/droute_drc.rpt -droute_end_iter 64 -verbose 1
puts "droute: routed after [expr {[clock seconds] - $start}] s"

# Report antennas and shorts
check_antennas -report_file $build/droute_antenna.rpt
set drc_count 0
if {[file exists $build/droute_drc.rpt]} {
  set handle [open $build/droute_drc.rpt]
  set drc_count [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "droute: $drc_count violations left"
write_db $build/route.odb
puts "droute: done in [expr {[clock seconds] - $start}] s"
