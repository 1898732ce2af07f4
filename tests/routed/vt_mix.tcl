source tests/routed/routed.tcl
require_files "VT MIX" [list $routed_dir/final.odb]
read_db $routed_dir/final.odb
set block [ord::get_db_block]

# CELLS BY KIND AND THRESHOLD
# Fillers and taps carry no logic, and tie cells only hold constants, so
# all three are counted apart and left out of the share. Macros are not
# standard cells.
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  switch -- [$master getType] {
    CORE_SPACER {set kind filler}
    CORE_WELLTAP {set kind tap}
    CORE_TIEHIGH - CORE_TIELOW {set kind tie}
    CORE_ANTENNACELL {set kind antenna}
    default {set kind logic}
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
    set vt [dict get {SL SLVT L LVT R RVT} $suffix]
  } else {
    set vt other
  }
  dict incr counts [list $kind $vt]
  dict incr counts [list $kind all]
}

proc count {kind vt} {
  if {[dict exists $::counts [list $kind $vt]]} {
    return [dict get $::counts [list $kind $vt]]
  }
  return 0
}

foreach kind {logic tie filler tap antenna} {
  set line [format "CELLS %-8s %7d" $kind [count $kind all]]
  foreach vt {LVT SLVT RVT other} {
    append line [format "  %s %6d" $vt [count $kind $vt]]
  }
  append line [expr {$kind eq "logic" ? "  (the share's denominator)" : "  (counted apart)"}]
  puts $line
}

# SLVT SHARE
set logic [count logic all]
if {$logic == 0} {
  fail "the database holds no logic cells"
  verdict "VT MIX"
}
if {[count logic other]} {
  fail "[count logic other] logic cells have no threshold suffix that the check knows"
}
set share [expr {100.0 * [count logic SLVT] / $logic}]
set with_ties [expr {100.0 * ([count logic SLVT] + [count tie SLVT]) / ($logic + [count tie all])}]
puts [format "SHARE SLVT %.2f%% of %d logic cells, %.2f%% with the %d tie cells" $share $logic $with_ties [count tie all]]
if {$share > 35.0} {
  fail [format "SLVT is %.2f%% of the logic cells, over the specification's 35%%" $share]
} else {
  pass [format "SLVT is %.2f%% of the logic cells, within the specification's 35%%" $share]
}

verdict "VT MIX"
