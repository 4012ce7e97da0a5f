# Engine views for the top

source flow/tcl/setup.tcl
set start [clock seconds]
read_db $build/final.odb

# Leave the port drivers out of the view
# write_timing_model counts an input's driving cell into every arc, which
# would hide hold at the top, so the drivers are set to zero resistance.
set ::clock_tree_built 1
read_constraints constraints/$level/func.sdc
set_drive 0 [all_inputs]
read_spef $build/final_$corner.spef
report_clock_latency -clock clk_core

file mkdir $build/views
write_timing_model -library_name abf_engine_$corner -cell_name abf_engine $build/views/abf_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/abf_engine.lef

  # Drop the TopMetal1 obstruction
  # The engine's only TopMetal1 shapes are its power pins, and the top's own
  # straps must run over them to join them.
  set handle [open $build/views/abf_engine.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set skip 0
  set in_obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "TopMetal1"}]
    }
    if {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
      set skip 0
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  set handle [open $build/views/abf_engine.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
puts "abstract: $corner view done in [expr {[clock seconds] - $start}] s"
