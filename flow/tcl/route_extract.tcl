# Routed extraction stage

source flow/tcl/setup.tcl
set start [clock seconds]
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc

# Extract the routed wires for the repairs
source flow/tcl/extract.tcl
extract_routed $build/route.spef
file delete $level.totCap
report_worst_slack -max
report_tns -max
puts "route_extract: done in [expr {[clock seconds] - $start}] s"
