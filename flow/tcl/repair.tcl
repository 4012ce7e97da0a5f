# Repair helpers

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
