# Outline and utilization

set level $::env(LEVEL)
set database [expr {[info exists ::env(OUTLINE_ODB)] ? $::env(OUTLINE_ODB) : "build/$level/final.odb"}]
if {![file readable $database]} {
  error "outline: $database is missing"
}
puts "outline: $level from $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "outline: $database holds no $level block"
}
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
set failures 0

# Print one result
proc result {name passed detail} {
  global failures
  puts [format "outline: %-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Tell whether a length in um is a whole number of steps
proc on_grid {value step} {
  return [expr {abs($value / $step - round($value / $step)) < 1e-6}]
}

# Sum standard cells and macros over the core
# Fillers and decaps are spacers and do not count.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr cells
}
if {$cells == 0} {
  error "outline: $database has no instances"
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline: die %.2f x %.2f um, core %.0f um2, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_area $cell_area $macro_area]

if {$level eq "abf_engine"} {
  # Check the partition's outline
  result aspect [expr {$aspect >= 1.15 && $aspect <= 1.25}] [format "%.2f:1 (1.15 to 1.25)" $aspect]
  result utilization [expr {$utilization >= 47.0 && $utilization <= 53.0}] [format "%.1f%% (47 to 53%%)" $utilization]
  result height_grid [on_grid $die_height 2.1] [format "height %.2f um (a multiple of 2.1 um)" $die_height]
} elseif {$level eq "abf"} {
  # Check the top's outline
  result aspect [expr {abs($aspect - 2.0) <= 0.1}] [format "%.2f:1 (2:1 wanted, within 0.1)" $aspect]
  puts [format "outline: utilization %.1f%%, engines included" $utilization]

  # Find the engines
  set boxes {}
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "abf_engine"} {
      error "outline: $name is not an abf_engine instance"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    puts [format "outline: %s at %.2f, %.2f um, %s" $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient]]
  }
  lassign $boxes north_west south_west north_east south_east

  # Measure the channels around the engines
  set channels [list \
    "west edge" [lindex $north_west 0] \
    "east edge" [expr {$die_width - [lindex $north_east 2]}] \
    "south-west" [lindex $south_west 1] \
    "middle west" [expr {[lindex $north_west 1] - [lindex $south_west 3]}] \
    "north-west" [expr {$die_height - [lindex $north_west 3]}] \
    "south-east" [lindex $south_east 1] \
    "middle east" [expr {[lindex $north_east 1] - [lindex $south_east 3]}] \
    "north-east" [expr {$die_height - [lindex $north_east 3]}]]
  foreach {name width} $channels {
    result channel [expr {$width >= 0.0 && $width <= 40.0}] [format "%-12s %.2f um (40 at most)" $name $width]
  }
  set spine [expr {[lindex $north_east 0] - [lindex $north_west 2]}]
  result spine [expr {[lindex $north_west 2] <= [lindex $north_east 0] && [lindex $south_west 2] <= [lindex $south_east 0]}] \
    [format "%.2f um wide between the engine columns" $spine]

  # Check the engines against the reserved-track grid
  foreach name {u_engine0 u_engine1 u_engine2 u_engine3} box $boxes {
    result grid [on_grid [lindex $box 1] 2.1] [format "%s y %.3f um (a multiple of 2.1 um)" $name [lindex $box 1]]
  }
} else {
  error "outline: unknown level $level"
}

puts "outline: $failures failed"
if {$failures} {
  exit 1
}
