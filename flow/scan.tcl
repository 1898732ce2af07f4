source flow/setup.tcl
read_stage $flow_dir/grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Each DFFHQN becomes the SDFH of the same drive and Vt. The scan input stays
# open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_S?L)$} $master_name {SDFH\1} scan_name]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# CHECKS
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    utl::warn FLW 10 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain} {
  utl::error FLW 11 "$plain flops were not swapped"
}
puts "SCAN swapped $swapped flops"

write_db $flow_dir/scan.odb
