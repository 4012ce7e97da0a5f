# Engine timing with floating fill

set out $::env(FILL_OUT)
file mkdir $out

if {$::env(FLOAT_MODE) eq "wires"} {
  puts "fill float: writing the signal wires of $::env(FILL_ODB)"
  read_db $::env(FILL_ODB)

  # Write every signal net's wire shapes in nm, as the GDS
  set block [ord::get_db_block]
  set scale [expr {[$block getDefUnits] / 1000.0}]
  set die [$block getDieArea]
  set results [open $out/wires.txt.partial w]
  puts $results "die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {round($value / $scale)}}]"
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set nets 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr nets
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set box [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {round($value / $scale)}}]
          puts $results "[$net getName] [[$shape getTechLayer] getName] $box"
          incr shapes
        }
      }
    }
  }
  close $results
  file rename -force $out/wires.txt.partial $out/wires.txt
  puts "fill float: wrote $shapes wire shapes of $nets signal nets"
} elseif {$::env(FLOAT_MODE) eq "time"} {
  # Time the floating-fill SPEF with the grounded-fill measurements
  # The extraction of the grounded-fill script is replaced by a copy of the
  # given SPEF, so that both runs read parasitics through the flow's own
  # corner scaling and report exactly the same figures.
  proc extract_parasitics {args} {
    puts "fill float: extraction replaced by $::env(FLOAT_SPEF)"
  }
  proc write_spef {spef} {
    file copy -force $::env(FLOAT_SPEF) $spef
  }
  set ::env(FILL_BOXES) ""
  set ::env(FILL_SAMPLE) 0
  source flow/tcl/fill_timing.tcl
} else {
  error "fill float: unknown mode $::env(FLOAT_MODE)"
}
