# Guards that stop the flow on a broken input. The constraints are read with
# their messages captured, since OpenSTA only warns about a name that matches
# nothing.
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
  if {$misses} {
    utl::error FLW 20 "$misses constraints in $path match nothing"
  }
}

# A scan input that is still open before stitching is no endpoint yet.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  set open 0
  set unconstrained {}
  foreach line [split $messages "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr open
      continue
    }
    lappend unconstrained $name
  }
  if {[llength $unconstrained]} {
    utl::error FLW 21 "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }
  puts "CHECK constraints: every connected endpoint is timed ($open open scan inputs)"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 22 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 23 "macro $name is turned to [$inst getOrient]; its pins must face the logic in R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 24 "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 25 "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 26 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  puts "CHECK macros: [llength $boxes] fixed in the core, R0 or MY, no overlap"
}

# Before legalization the cells' rails do not meet the grid, so the grid is
# then checked alone (-floorplanning).
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open
        if {$open <= 5} {
          utl::warn FLW 27 "[$inst getName]/[[$iterm getMTerm] getName] is not on its supply"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 28 "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "CHECK supplies: every supply pin is on VDD or VSS, and both grids are connected"
}
