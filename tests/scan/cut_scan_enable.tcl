# deliberate test bug: one flop in the middle of chain 3 has its scan enable tied low, so it takes D during shift
set odb [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "build/flow/detail.odb"}]
read_db $odb
set block [ord::get_db_block]

set stream [open [file join [file dirname $odb] scan_chains.txt]]
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] eq "3"} {
    set flops [lrange $line 2 end]
  }
}
close $stream
set flop [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_fault_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block scan_enable_fault]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "[$flop getName] takes its scan enable from a tie cell"

write_db $odb
