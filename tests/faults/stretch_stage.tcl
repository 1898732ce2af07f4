# deliberate test bug: a chain of 40 buffers lengthens the path into one bit of the cost unit's compare stage
set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "build/flow"}]
read_db $routed_dir/final.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match core/cost/decision_cost_s4_q* [$inst getName]]} continue
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE"} {
    set register $inst
    break
  }
}
set pin [$register findITerm D]
set net [$pin getNet]
$pin disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 40} {incr index} {
  set buffer [odb::dbInst_create $block $master "stage_fault_$index"]
  $buffer setLocation {*}[$register getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "stage_fault_$index"]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "[$register getName] takes D through 40 buffers"

write_db $routed_dir/final.odb
