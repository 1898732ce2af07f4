# deliberate test bug: one signal net climbs from its first routed point to M8 and runs 5 um along it
set odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "build/flow/final.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set decoder [odb::dbWireDecoder]
set start {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      set start [$decoder getPoint]
      break
    }
  }
  if {[llength $start]} break
}
if {![llength $start]} {
  utl::error FLW 80 "no routed signal net in $odb"
}

lassign $start x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
while {[$layer getRoutingLevel] < 8} {
  set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] eq $layer && [$via getTopLayer] eq $upper} {
      $encoder addTechVia $via
      break
    }
  }
  set layer $upper
}
set step [expr {5 * $dbu}]
$encoder addPoint [expr {$x + $step < [[$block getDieArea] xMax] ? $x + $step : $x - $step}] $y
$encoder end
puts "[$net getName] runs on M8 from ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"

write_db $odb
