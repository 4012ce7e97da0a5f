# Engine regions for the congestion report

set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set edges [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_512x64* { set steering $edges }
    RM_IHPSG13_1P_256x48* { set covariance $edges }
    RM_IHPSG13_1P_256x64* { set tracking $edges }
  }
}
set west [lindex $steering 0]
set regions [list \
  [list "west strip" 0 0 $west $height] \
  [list "north channel" $west [lindex $steering 3] $width $height] \
  [list "lane band" $west [lindex $covariance 3] $width [lindex $steering 1]] \
  [list "covariance row" $west [lindex $covariance 1] $width [lindex $covariance 3]] \
  [list "tracker band" $west [lindex $tracking 3] $width [lindex $covariance 1]] \
  [list "south channel" $west 0 $width [lindex $tracking 1]] \
  [list "east channel" [lindex $tracking 2] 0 $width $height]]
