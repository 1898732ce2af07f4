# ROUTER MARKERS AROUND THE ROUTED NETS
# The scratch design holds every unchanged net as special wiring, and the
# router checks no corner-to-corner spacing (M2.S.6, M3.S.6) against special
# wiring. This step reads a spliced database, in which every net is regular
# again, and has the router's own design-rule engine list its markers in the
# area that the routed nets span. The route stage runs it on the spliced
# database and on release 1.0's final database over the same area, and
# eco/eco1/keepouts.py takes the markers that the splice added. It is a step
# of the ECO's repair, not a sign-off check.
#
# Environment: ECO1_MARK_ODB (database), ECO1_MARK_NETS (routed nets, one a
# line; read only when ECO1_MARK_AREA does not exist yet), ECO1_MARK_AREA
# (the area, written when missing), ECO1_MARK_OUT (report).
read_db $::env(ECO1_MARK_ODB)
set block [ord::get_db_block]

if {[file exists $::env(ECO1_MARK_AREA)]} {
  set stream [open $::env(ECO1_MARK_AREA)]
  set boxes [string trim [read $stream]]
  close $stream
} else {
  # The pins of each routed net, 2 um wider on each side, merged where
  # the boxes overlap.
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set stream [open $::env(ECO1_MARK_NETS)]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 150 "routed net $name is not in $::env(ECO1_MARK_ODB)"
    }
    set x0 {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {$x0 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq {}} {
      utl::error FLW 151 "routed net $name has no pins"
    }
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      set joined 0
      for {set index 0} {$index < [llength $result]} {incr index} {
        lassign [lindex $result $index] x0 y0 x1 y1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
          lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} { lappend result $box }
    }
    set boxes $result
  }
  set stream [open $::env(ECO1_MARK_AREA) w]
  puts $stream $boxes
  close $stream
}

# The router's check takes memory with the area of its box (30 GB for one
# box of 11,000 um2 was seen), so each box is checked in tiles of at most
# 30 um, overlapping by 1 um; a marker in an overlap can be listed twice.
set tile [expr {30 * [$block getDbUnitsPerMicron]}]
set overlap [$block getDbUnitsPerMicron]
set tiles {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x < $x1} {incr x $tile} {
    for {set y $y0} {$y < $y1} {incr y $tile} {
      lappend tiles [list [expr {max($x0, $x - $overlap)}] [expr {max($y0, $y - $overlap)}] \
        [expr {min($x1, $x + $tile + $overlap)}] [expr {min($y1, $y + $tile + $overlap)}]]
    }
  }
}

set report [open $::env(ECO1_MARK_OUT) w]
set index 0
foreach box $tiles {
  set part $::env(ECO1_MARK_OUT).$index
  file delete $part
  drt::check_drc -box $box -output_file $part
  if {![file exists $part]} {
    utl::error FLW 152 "the router's check wrote no report for box $box"
  }
  set stream [open $part]
  puts -nonewline $report [read $stream]
  close $stream
  file delete $part
  incr index
}
close $report
puts "ECO1 markers: $index tiles of [llength $boxes] boxes checked on $::env(ECO1_MARK_ODB)"
