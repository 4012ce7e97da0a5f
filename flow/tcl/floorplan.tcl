# Floorplan stage

source flow/tcl/setup.tcl
set start [clock seconds]

# Read the netlist
read_lef $rules_platform/lef/sg13g2_tech.lef
read_lef $rules_platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
if {$level eq "abf"} {
  read_lef build/abf_engine/views/abf_engine.lef
}
# Drop the parameters that synthesis leaves on black-box instances, which
# the netlist reader refuses
set handle [open $build/synth/1_2_yosys.v]
set netlist [read $handle]
close $handle
regsub -all {(\n\s*abf_engine) #\((?:[^()]|\([^()]*\))*\)} $netlist {\1} netlist
set handle [open $build/floorplan_netlist.v w]
puts -nonewline $handle $netlist
close $handle
read_verilog $build/floorplan_netlist.v
link_design $level
read_constraints constraints/$level/func.sdc
source $rules_platform/setRC.tcl

# Remove the synthesis buffers
eliminate_dead_logic
remove_buffers

# Count cells without synthesis buffers
set block [ord::get_db_block]
set cells 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {![string match sg13g2_tie* [$master getName]]} {
    incr cells
    if {[string match sg13g2_*df* [$master getName]]} {
      incr flops
    }
  }
}
puts "floorplan: $cells cells ($flops registers) and $macros macros without synthesis buffers or ties"

# Give every tied pin a tie cell of its own
repair_tie_fanout -separation 5 sg13g2_stdcell_$cell_corner/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_$cell_corner/sg13g2_tiehi/L_HI

# Outline, macros and pins of the level
source flow/$level/floorplan.tcl
check_macros
rules_trunk_ndr
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Swap flops for scan flops
# On this kit scan_replace crashes once the power grid exists, so it runs
# here and the grid follows as its own stage.
scan_replace

check_constraints
write_db $build/floorplan.odb
puts "floorplan: done in [expr {[clock seconds] - $start}] s"
