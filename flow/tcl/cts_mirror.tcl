# Mirroring after the clock tree

set mirror_stage cts
source flow/tcl/mirror.tcl
