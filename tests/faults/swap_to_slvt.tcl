# deliberate test bug: LVT logic cells are swapped for their SLVT twins until SLVT is 40% of the logic cells
set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "build/flow"}]
read_db $routed_dir/final.odb
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend logic $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set target [expr {int(0.40 * [llength $logic])}]
foreach inst $logic {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} continue
  set twin [$db findMaster "[string range $name 0 end-1]SL"]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}
puts "$slvt of [llength $logic] logic cells are SLVT"

write_db $routed_dir/final.odb
