# Parasitic extraction of routed wires

# Extract the routed wires as sign-off does
# The kit's extraction rules and the technology LEF's cut resistances give
# about ten times the via resistance that the placement estimate uses, and
# repairs on routed wires must see it.
proc set_via_resistance {} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Write a corner's copy of an extraction
# The kit's rules hold one corner. Sign-off scales the wire capacitance by
# 1.12 at the slow corner and by 0.88 at the fast one, through the SPEF's
# capacitance unit, and the flow's repairs must see the same loads: on the
# nominal extraction the engine's ECO read -0.15 ns where sign-off read
# -0.69 ns.
# A stage that sets capacitance_band (the ECO rounds, through repair.tcl)
# times the slow corner's capacitance by it as well, and writes that copy
# under its own name, so that no later stage reads banded wires by mistake.
proc corner_spef {spef corner} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set copy [file rootname $spef]_$corner.spef
  if {$corner eq "slow" && [info exists ::capacitance_band] && $::capacitance_band != 1} {
    set scale [format %.4f [expr {$scale * $::capacitance_band}]]
    set copy [file rootname $spef]_${corner}_band.spef
  }
  set input [open $spef]
  set lines {}
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
      break
    }
    lappend lines $line
  }
  if {![string match {\*C_UNIT *} $line]} {
    error "extract: $spef has no capacitance unit"
  }
  lappend lines $line
  set rest [read $input]
  close $input
  set output [open $copy.new w]
  puts $output [join $lines "\n"]
  puts -nonewline $output $rest
  close $output
  file rename -force $copy.new $copy
  return $copy
}

# Read a SPEF into every loaded corner, scaled as sign-off does
proc read_routed {spef} {
  global corners
  foreach corner $corners {
    set copy [corner_spef $spef $corner]
    if {[llength $corners] > 1} {
      read_spef -corner $corner $copy
    } else {
      read_spef $copy
    }
  }
}

# Note that the extractor rebuilds every net's wire without the router's
# minimum-area patches, so a database is never written after it.
proc extract_routed {spef} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  read_routed $spef
}
