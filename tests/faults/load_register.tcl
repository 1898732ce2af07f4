# deliberate test bug: 30 extra buffers load the output of one forward-array stage register
set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "build/flow"}]
read_db $routed_dir/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match core/fwd_array/*acc_sum_s1_q* [$inst getName]]} {
    set register $inst
    break
  }
}
set net [[$register findITerm QN] getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 30} {incr index} {
  set load [odb::dbInst_create $block $master "load_fault_$index"]
  $load setLocation {*}[$register getLocation]
  $load setPlacementStatus PLACED
  [$load findITerm A] connect $net
}
puts "[$register getName] drives 30 more buffers"

write_db $routed_dir/final.odb
