# Top regions for the congestion report

set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set spine_left [lindex $u_engine0 2]
set spine_right [lindex $u_engine2 0]
set lane_left [expr {($spine_left + $spine_right - 160.0) / 2.0}]
set regions [list \
  [list "west middle channel" 0 [lindex $u_engine1 3] $spine_left [lindex $u_engine0 1]] \
  [list "east middle channel" $spine_right [lindex $u_engine3 3] $width [lindex $u_engine2 1]] \
  [list "west edge channel" 0 0 [lindex $u_engine0 0] $height] \
  [list "east edge channel" [lindex $u_engine2 2] 0 $width $height] \
  [list "north channels" 0 [lindex $u_engine0 3] $width $height] \
  [list "south channels" 0 0 $width [lindex $u_engine1 1]] \
  [list "spine west of the lane" $spine_left 0 $lane_left $height] \
  [list "bus lane" $lane_left 0 [expr {$lane_left + 160.0}] $height] \
  [list "spine east of the lane" [expr {$lane_left + 160.0}] 0 $spine_right $height]]
