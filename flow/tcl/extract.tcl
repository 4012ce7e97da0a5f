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

# Read a SPEF into every loaded corner
proc read_routed {spef} {
  global corners
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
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
