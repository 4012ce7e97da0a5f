# Mirroring after placement

set mirror_stage place
source flow/tcl/mirror.tcl
