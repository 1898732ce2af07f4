# deliberate test bug: one clone copy is cut out of its scan chain, its neighbours joined and its SI tied low
source flow/netlist.tcl
set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "build/flow"}]
read_db $routed_dir/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![is_flop $inst] || ![regexp {_clone\d+$} [$inst getName]]} continue
  set next {}
  set repeaters {}
  foreach leaf [leaf_loads [[$inst findITerm QN] getNet] repeaters] {
    set pin [lindex $leaf 0]
    if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] eq "SI"} {
      lappend next $pin
    }
  }
  if {[llength $next] == 1} {
    set clone $inst
    break
  }
}
set previous [[$clone findITerm SI] getNet]
[lindex $next 0] disconnect
[lindex $next 0] connect $previous

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
$tie setLocation {*}[$clone getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block scan_fault]
[$tie findITerm L] connect $net
[$clone findITerm SI] disconnect
[$clone findITerm SI] connect $net
puts "[$clone getName] is cut out of its chain"

write_db $routed_dir/final.odb
