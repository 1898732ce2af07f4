# deliberate test bug: 16 buffers delay the clock of one port register
set corners ss
source flow/backend.tcl
source flow/netlist.tcl
set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "build/flow"}]
read_db $routed_dir/final.odb
set block [ord::get_db_block]

foreach name [lsort [port_registers]] {
  set register [$block findInst $name]
  if {[is_flop $register]} break
}
set pin [$register findITerm CLK]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block $master "clock_fault_$index"]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_fault_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "[$register getName] takes its clock through 16 buffers"

write_db $routed_dir/final.odb
