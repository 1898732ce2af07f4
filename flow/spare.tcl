source flow/netlist.tcl
source flow/spare_cells.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# NETS
# Spare flops take the ungated clock and scan enable of the reset
# synchronizer's first stage. Their scan inputs stay open for the stitch.
set first_stage [lindex [synchronizer_stages] 0]
set spare_clock [[$first_stage findITerm CLK] getNet]
set spare_enable [[$first_stage findITerm SE] getNet]

# GRID
# The core is cut into cells of at most LFNST_SPARE_PITCH on a side, and a
# cluster goes near the middle of each. A point that falls on a macro or its
# halo moves to the nearest free point around it.
set pitch [expr {$::env(LFNST_SPARE_PITCH) * $dbu}]
set halo [expr {round(3.0 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set row_height [expr {round(0.27 * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc free_point {x y} {
  global core dbu
  for {set radius 0} {$radius < 100 * $dbu} {incr radius $dbu} {
    foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
      set new_x [expr {$x + $dx * $radius}]
      set new_y [expr {$y + $dy * $radius}]
      if {$new_x <= [$core xMin] || $new_x >= [$core xMax] - 10 * $dbu} continue
      if {$new_y <= [$core yMin] || $new_y >= [$core yMax] - $dbu} continue
      if {![on_macro $new_x $new_y] && ![on_macro [expr {$new_x + 6 * $dbu}] $new_y]} {
        return [list $new_x $new_y]
      }
    }
  }
  utl::error FLW 80 "no free place for a spare cluster near ($x, $y)"
}

# CROWDING
# Cell area on tiles of 2 um. A cluster takes the least crowded of the
# points within 6 um of its grid point, judged over a window of 10 um, since
# one cluster adds nearly two points to the density of such a window.
set tile [expr {2 * $dbu}]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  dict incr tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [expr {wide([$master getWidth]) * [$master getHeight]}]
}

proc crowding {x y} {
  global tiles tile
  set area 0
  for {set column [expr {$x / $tile - 2}]} {$column <= $x / $tile + 2} {incr column} {
    for {set row [expr {$y / $tile - 2}]} {$row <= $y / $tile + 2} {incr row} {
      if {[dict exists $tiles [list $column $row]]} {
        incr area [dict get $tiles [list $column $row]]
      }
    }
  }
  return $area
}

proc least_crowded {x y} {
  global dbu
  set best ""
  set best_area ""
  foreach dx {0 -3 3 -6 6} {
    foreach dy {0 -3 3 -6 6} {
      lassign [free_point [expr {$x + $dx * $dbu}] [expr {$y + $dy * $dbu}]] new_x new_y
      set area [crowding [expr {$new_x + 3 * $dbu}] $new_y]
      if {$best_area eq "" || $area < $best_area} {
        set best [list $new_x $new_y]
        set best_area $area
      }
    }
  }
  return $best
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# CLUSTERS
# Gates have every input on the cluster's tie cell and no load, and are
# marked do-not-touch with their tie nets so that repair leaves them. Flops stay free for the
# tree builder and the stitch.
set added 0
set untouchable {}
set tie_nets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
    lassign [least_crowded $x $y] x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set prefix spare_c${column}_r${row}

    lassign $spare_tie name master_name
    set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    set low [odb::dbNet_create $block ${prefix}_low]
    connect $tie L $low
    set cells [list $tie]

    foreach {name master_name} $spare_gates {
      set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $gate
    }
    foreach {name master_name} $spare_flops {
      set flop [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
      connect $flop D $low
      connect $flop CLK $spare_clock
      connect $flop SE $spare_enable
      lappend cells $flop
    }
    lappend tie_nets $low

    # Two rows of cells from the grid point, legalized with the rest later.
    set half [expr {([llength $cells] + 1) / 2}]
    set index 0
    set cursor $x
    foreach cell $cells {
      if {$index == $half} {
        set cursor $x
        set y [expr {$y + $row_height}]
      }
      $cell setLocation $cursor $y
      $cell setPlacementStatus PLACED
      if {![is_flop $cell]} {
        lappend untouchable $cell
      }
      set cursor [expr {$cursor + [[$cell getMaster] getWidth]}]
      incr index
      incr added
    }
  }
}
# Do-not-touch cells are skipped by global_connect, so the mark is set once
# their supply pins are connected.
global_connect
foreach cell $untouchable {
  $cell setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "SPARE $added cells in [expr {$columns * $rows}] clusters, $columns x $rows on the core"
