# Repair helpers

# Guard bands of the repairs
# The flow repairs past the sign-off bars, so that an empty build passes on
# its first try. Its final extraction reads the sign-off slack to within a
# picosecond (+0.040 and +0.079 ns in the third release run of 1.0), so the
# bands hold no correlation error. They cover the spread from one build to
# the next, where the last faults of the builds before 1.0 missed by up to
# 0.16 ns of setup and 0.8 fF of load. The metal fill, which the stream
# adds after the last extraction, has a band of its own below.
set setup_band 0.10
set hold_band 0.05
set load_band 0.90
set design_band_percent 10

# Capacitance band for the metal fill
# The ECO rounds time the routed wires at the slow corner with 15% more
# capacitance than sign-off's extraction gives, through read_routed in
# extract.tcl, so that their setup, load and slew repairs leave room for the
# fill. With the fill extracted as grounded metal the engine's signal nets
# gained 15.3% of their wire capacitance (the median net 10.5%), and its
# setup fell from +0.040 to -0.542 ns (fill-timing-1); with the fill left
# floating, as it is built, the estimate fell from +0.103 to -0.438 ns
# (fill-timing-4). The final stage, the timing views and sign-off keep the
# extraction without the band. Hold is repaired at the fast corner, which
# takes no band, since the fill only slows the data paths there.
set capacitance_band 1.15

# Remove chains of repair buffers
# repair_timing -setup can string dozens of single-load rebuffer cells in
# series and then fail on the path through them. The engine's tree stage left
# 70 such cells, 40 of them in one chain on a lane multiplier (-1.55 ns at
# global route). Every rebuffer cell that drives only another one, or is
# driven only by another one, is removed.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set chained 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ([$other isInputSignal] || [$other isOutputSignal])} {
          lappend others [$other getInst]
        }
      }
      if {[llength $others] == 1 && [llength [$net getBTerms]] == 0 && [string match rebuffer* [[lindex $others 0] getName]]} {
        set chained 1
      }
    }
    if {$chained} {
      lappend names [$inst getName]
    }
  }
  puts "repair: [llength $names] chained rebuffer cells removed"
  # remove_buffers with no argument would strip every buffer, the clock tree too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}
