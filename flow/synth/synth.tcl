# Synthesis with the project's mapping script

# Map without ABC's buffering
# The flow's area script ends in "buffer -c", which gave the engine 85,549
# sg13g2_buf_1 that the floorplan stage removed again. Fanout is repaired
# after placement, where the loads are known.
proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "synth: abc called without -script"
  }
  lset args [expr {$index + 1}] $::env(PROJECT_ABC_SCRIPT)
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
