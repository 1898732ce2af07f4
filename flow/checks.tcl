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
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        incr open
        continue
      }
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

# REPORTS
# Registers are grouped by name without bit index, clone suffix or lane
# number, so that every bit and lane of one stage register falls in one
# group.
proc register_group {pin} {
  set name [regsub {/[A-Z]+$} $pin ""]
  set name [regsub {(\[\d+\])*\$_.*$} $name ""]
  set name [regsub {_clone\d+.*$} $name ""]
  return [regsub -all {\[\d+\]} $name {[*]}]
}

# The worst setup endpoints in the current mode, one path each, with the
# cells along it, and a table of the same endpoints by register group.
proc report_worst_endpoints {count path} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path_end slack] $path_end]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 $count-1]

  set stream [open $path w]
  set groups {}
  foreach entry $ends {
    lassign $entry slack path_end
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end [get_full_name [get_property [lindex $points end] pin]]
    set cells {}
    set buffers 0
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        incr buffers
      }
      lappend cells [regsub {_ASAP7_75t} $master ""]
    }
    set arrival [get_property [lindex $points end] arrival]
    puts $stream [format "slack %.1f ps  arrival %.1f ps  depth %d (%d buffers)" $slack $arrival [llength $cells] $buffers]
    puts $stream "  from $start"
    puts $stream "  to   $end"
    puts $stream "  cells [join $cells { }]"
    puts $stream ""
    set key "[register_group $start] -> [register_group $end]"
    dict lappend groups $key $slack
  }

  puts $stream [format "%-8s %-5s %s" "worst" "count" "start group -> end group"]
  foreach {key slacks} $groups {
    puts $stream [format "%-8.1f %-5d %s" [tcl::mathfunc::min {*}$slacks] [llength $slacks] $key]
  }
  close $stream
}
