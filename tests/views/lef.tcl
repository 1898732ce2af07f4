set flow_dir $::env(FLOW_DIR)
set top [expr {[info exists ::env(LFNST_TOP)] ? $::env(LFNST_TOP) : "lfnst"}]
set lef $::env(VIEWS_DIR)/$top.lef
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach path [list $flow_dir/final.odb $lef] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}
if {$failures} {
  puts "VIEWS LEF FAIL ($failures)"
  exit 1
}
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
read_lef -library $lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$lef has no macro $top"
  puts "VIEWS LEF FAIL ($failures)"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# The edge that a pin shape touches, given in the die's coordinates
proc edge_of {box} {
  set die $::die
  set edges {}
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  return [expr {[llength $edges] ? [join $edges /] : "inside"}]
}

proc shape_text {layer box} {
  return "$layer [edge_of $box] ([um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]])"
}

# SIZE
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fail "LEF size [um [$master getWidth]] x [um [$master getHeight]] um differs from the die, [um $width] x [um $height] um"
} else {
  puts "PASS LEF size [um $width] x [um $height] um equals the die"
}

# PINS
# Signal pins must match shape for shape. The supply pins are the M7 straps,
# which the abstract may merge, so only their layers are compared.
set routed {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape_text [[$box getTechLayer] getName] $box]
    }
  }
  dict set routed [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
}
set abstract {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape_text [[$box getTechLayer] getName] $box]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
}

set matched 0
set edges {}
dict for {name pin} $routed {
  if {![dict exists $abstract $name]} {
    fail "pin $name of the routed database is missing from the LEF"
    continue
  }
  lassign $pin direction use shapes
  lassign [dict get $abstract $name] lef_direction lef_use lef_shapes
  if {$direction ne $lef_direction || $use ne $lef_use} {
    fail "pin $name is $lef_direction $lef_use in the LEF and $direction $use in the routed database"
    continue
  }
  if {$use in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    if {$layers ne $lef_layers} {
      fail "supply pin $name is on $lef_layers in the LEF and on $layers in the routed database"
      continue
    }
    puts "NOTE supply pin $name is on $layers in both"
  } elseif {$shapes ne $lef_shapes} {
    fail "pin $name, [join $lef_shapes {, }] in the LEF, differs from the routed database, [join $shapes {, }]"
    continue
  } else {
    foreach shape $shapes {
      dict incr edges "[lindex $shape 0] [lindex $shape 1]"
    }
  }
  incr matched
}
dict for {name pin} $abstract {
  if {![dict exists $routed $name]} {
    fail "LEF pin $name is not a pin of the routed database"
  }
}
puts "PASS $matched of [dict size $routed] pins agree in direction, use, layer, edge and position"
dict for {place count} $edges {
  puts "NOTE $count signal pin shapes on $place"
}

if {$failures} {
  puts "VIEWS LEF FAIL ($failures)"
  exit 1
}
puts "VIEWS LEF PASS"
