# Placement stage

source flow/tcl/setup.tcl
source flow/tcl/repair.tcl
source flow/tcl/scan.tcl
set start [clock seconds]
read_db $build/pdn.odb
read_constraints constraints/$level/flow.sdc
source $rules_platform/setRC.tcl

# Global placement
rules_padding
if {$level eq "abf_engine"} {
  global_placement -density 0.60 -timing_driven
} else {
  global_placement -density 0.60
}
puts "place: global placement after [expr {[clock seconds] - $start}] s"

# Stitch the chains
if {$level eq "abf_engine"} {
  stitch_clock clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
} else {
  stitch_clock clk_core {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]} {scan_in[19] scan_out[19]}}
  stitch_clock clk_ring {{scan_in[20] scan_out[20]}}
  stitch_clock clk_wc {{scan_in[21] scan_out[21]}}
  for {set engine 0} {$engine < 4} {incr engine} {
    set pairs {}
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {4 * $engine + $chain}]
      lappend pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]" "scan_in\[$port\]" "scan_out\[$port\]"]
    }
    stitch_block u_engine$engine $pairs
  }
}

# Buffer the ports
# Sign-off wants a buffer at each port that switches, and at the engine 44
# ports met their flops or logic directly.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Repair slew, capacitance and fanout
global_connect
estimate_parasitics -placement
repair_design
global_connect

# Size up the reset trees
# repair_design buffers each synchronized reset with sg13g2_buf_1 only. The
# engine's reset reached its 9,500 flops through ten such levels, with slews
# over 1 ns, and missed recovery by 0.51 ns. Every buffer and bypass mux
# between a synchronizer and the reset pins is given a strong drive.
set reset_cells 0
set reset_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *rst_sync_n* [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend reset_nets [$iterm getNet]
      }
    }
  }
}
set seen {}
while {[llength $reset_nets] > 0} {
  set net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_buf_\d+$} $master_name]} {
      set stronger sg13g2_buf_8
    } elseif {[regexp {^sg13g2_mux2_\d+$} $master_name]} {
      set stronger sg13g2_mux2_2
    } else {
      continue
    }
    dict set seen [$inst getName] 1
    if {$master_name ne $stronger} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr reset_cells
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend reset_nets [$output getNet]
      }
    }
  }
}
puts "place: $reset_cells cells of the reset trees sized up"

# Repair setup
# Synthesis leaves wide selects on chains of the smallest buffers, so the
# placed netlist is resized and buffered against the slow corner here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 50
remove_rebuffer_chains
global_connect
puts "place: timing repaired after [expr {[clock seconds] - $start}] s"

# Legalize
rules_padding
detailed_placement
check_placement -verbose
puts "place: legal after [expr {[clock seconds] - $start}] s"

# Check macros, supplies and constraints
check_macros
check_supplies
check_power_grid -net VDD -error_file $build/place_vdd.rpt
check_power_grid -net VSS -error_file $build/place_vss.rpt
check_constraints

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $build/place_timing.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end

# Leave the mirroring to a session of its own
write_db $build/place_legal.odb
puts "place: done in [expr {[clock seconds] - $start}] s"
