# deliberate test bug: the spare cluster nearest the middle of the core and its neighbour to the east are taken out
source flow/spare_cells.tcl
set odb [expr {[info exists ::env(CHECKED_ODB)] ? $::env(CHECKED_ODB) : "build/x8/flow/detail.odb"}]
read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]

set nearest ""
set best Inf
foreach inst [$block getInsts] {
  if {![is_spare $inst] || ![string match *_tie [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$core xCenter], $y - [$core yCenter])}]
  if {$distance < $best} {
    set best $distance
    set nearest [string range [$inst getName] 0 end-4]
  }
}
regexp {^spare_c(\d+)_r(\d+)$} $nearest -> column row
set clusters [list $nearest spare_c[expr {$column + 1}]_r$row]

set removed 0
foreach cluster $clusters {
  set net [$block findNet ${cluster}_low]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  foreach cluster $clusters {
    if {[string match ${cluster}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "removed $removed cells of $clusters"
write_db $odb
