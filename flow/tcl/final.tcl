# Final stage

source flow/tcl/setup.tcl
set start [clock seconds]
# Take the layout after its last round of repairs on the routed database
# At the top that is the clock leaves' round.
read_db $build/[expr {$level eq "abf" ? "clock_leaves" : "eco3"}].odb
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc

# Check the trunk's cuts
source flow/tcl/trunk.tcl
source flow/tcl/trunk_check.tcl
check_trunk_cuts [ord::get_db_block] $level

# Write the hand-off files
# They are written ahead of extraction, because the extractor rebuilds every
# net's wire without the router's minimum-area patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Extract parasitics
# The kit's rules hold one corner, so each corner's SPEF is that extraction
# with sign-off's capacitance scaling.
source flow/tcl/extract.tcl
extract_routed $build/final.spef
foreach spef_corner {typ fast} {
  corner_spef $build/final.spef $spef_corner
}
file delete $build/final.spef $level.totCap

# Report timing at the slow corner
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/final_timing.rpt
report_worst_slack -max
report_tns -max
report_clock_skew

puts "final: done in [expr {[clock seconds] - $start}] s"
