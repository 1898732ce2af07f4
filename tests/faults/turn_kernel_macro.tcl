# deliberate test bug: kernel store A is turned to R0, so that its pins face away from the channel
source flow/macros.tcl
set odb [expr {[info exists ::env(CHECKED_ODB)] ? $::env(CHECKED_ODB) : "build/flow/detail.odb"}]
read_db $odb
set macro [macro_of kernel_a]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $odb
