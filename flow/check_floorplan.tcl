source flow/netlist.tcl
source flow/macros.tcl
source flow/spare_cells.tcl
read_db $::env(CHECKED_ODB)
set block [ord::get_db_block]
set stage [expr {[info exists ::env(CHECKED_STAGE)] ? $::env(CHECKED_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  utl::error FLW 70 "CHECKED_STAGE is $stage, not placed or routed"
}
set routed [expr {$stage eq "routed"}]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Cells, taps and macros over the core, and the density of standard cells in
# bins of 10 um over the rows that are free for them. Fillers are left out.
set bin [expr {10 * $dbu}]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set used_area 0.0
set cell_area {}
set areas {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set kind cells
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fillers
  } elseif {[is_spare $inst]} {
    set kind spares
  }
  dict incr areas $kind [expr {wide($area)}]
  dict incr counts $kind
  if {$kind eq "fillers"} continue
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict incr cell_area $key [expr {wide($area)}]
}
set free_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set row_bin [expr {([$box yMin] - [$core yMin]) / $bin}]
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    if {$right > $left} {
      dict incr free_area [list $column $row_bin] [expr {wide($right - $left) * $height}]
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * $used_area / $core_area}]
set peak 0.0
set peak_bin ""
dict for {key area} $cell_area {
  if {![dict exists $free_area $key]} continue
  set free [dict get $free_area $key]
  if {$free < $bin * $bin / 4} continue
  set density [expr {100.0 * $area / $free}]
  if {$density > $peak} {
    set peak $density
    set peak_bin $key
  }
}
puts [format "UTILIZATION %.1f%% of a %.2f x %.2f um core; peak density %.1f%% in bin %s" \
  $utilization [microns [$core dx]] [microns [$core dy]] $peak $peak_bin]
set figures {}
foreach kind {cells spares taps macros fillers} {
  lappend figures [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  lappend figures [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0) / double($dbu * $dbu)}]
}
puts [format "AREA cells %d (%.1f um2), spare cells %d (%.1f), taps %d (%.1f), macros %d (%.1f), fillers %d (%.1f) not counted" {*}$figures]
if {$utilization > 60.0} {
  fail [format "utilization %.1f%% is over 60%%" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Local density and the pin bands are limits of the placement. The clock
# tree, the repairs and the hold buffers that the bands keep room for come
# later, so on the routed database these figures are reported, not judged.
proc judge_placement {failed message} {
  if {$::routed} {
    puts "NOTE $message, judged on the placed database only"
  } elseif {$failed} {
    fail $message
  } else {
    pass $message
  }
}
judge_placement [expr {$peak > 60.0}] [format "peak local density %.1f%% in bin %s, limit 60%%" $peak $peak_bin]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.5) > 0.01} {
  fail [format "outline is %.3f:1, not 3:2" $ratio]
} else {
  pass [format "outline %.2f x %.2f um, 3:2 with the long edge south" [microns [$die dx]] [microns [$die dy]]]
}

# MACROS
# Each macro by its role: where it stands and which way its pins face (R0
# west, MY east).
set places {
  kernel_a MY north
  kernel_b R0 north
  coef_a   MY west
  coef_b   MY west
  result_a R0 east
  result_b R0 east
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {role orient edge} $places {
  set inst [macro_of $role]
  set box [$inst getBBox]
  set name [$inst getName]
  set side [dict get {north yMax west xMin east xMax} $edge]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], not $orient"
  } elseif {abs([$box $side] - [$core $side]) > 0.1 * $dbu} {
    fail "$name does not stand against the $edge edge of the core"
  } else {
    pass "$name $orient against the $edge edge"
  }
}
set west [[macro_of kernel_a] getBBox]
set east [[macro_of kernel_b] getBBox]
set channel [microns [expr {[$east xMin] - [$west xMax]}]]
set offset [microns [expr {([$east xMin] + [$west xMax]) / 2 - [$die xCenter]}]]
if {abs($channel - 18.0) > 0.5 || abs($offset) > 1.0} {
  fail [format "kernel channel is %.2f um wide and %.2f um off the middle" $channel $offset]
} else {
  pass [format "kernel channel %.2f um wide in the middle" $channel]
}

# KEEP-OUTS
# No standard cell within 2.16 um of a macro.
set halo [expr {round(2.16 * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {!$intruders} {
  pass "no cell in a macro halo"
} else {
  fail "$intruders cells in macro halos"
}

# Each macro has a soft blockage just outside its halo on the side of its
# pins, and cells fill at most half of the rows under it.
proc overlap {box other} {
  set width [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
  set height [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set band ""
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    if {[$macro getOrient] eq "MY"} {
      set gap [expr {[$region xMin] - [$box xMax]}]
    } else {
      set gap [expr {[$box xMin] - [$region xMax]}]
    }
    if {[$blockage isSoft] && $gap >= 0 && $gap <= $halo + 1 && [$region yMax] > [$box yMin] && [$region yMin] < [$box yMax]} {
      set band $region
    }
  }
  if {$band eq ""} {
    fail "no blockage in front of the pins of $name"
    continue
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + [overlap [$inst getBBox] $band]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap [$row getBBox] $band]}]
  }
  set density [expr {100 * $cells / $rows}]
  judge_placement [expr {$density > 50.0}] \
    [format "band in front of the pins of %s at %.1f%%, limit 50%%" $name $density]
}

# PINS
# Each group of flow/pin_order.txt lies on its edge and layer in the order
# written, and every port is in a group.
set listed {}
set stream [open flow/pin_order.txt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set names [lassign $line edge from to layer]
  set pins {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $name
    }
  }
  set previous -1
  set wrong 0
  foreach pin $pins {
    lappend listed $pin
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "pin $pin of flow/pin_order.txt is no port"
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    if {[[$box getTechLayer] getName] ne $layer || ([$box yMin] != $y && [$box yMax] != $y)} {
      fail "pin $pin is not on the $edge edge on $layer"
      incr wrong
    }
    if {[$box xMin] <= $previous} {
      fail "pin $pin is out of order"
      incr wrong
    }
    set previous [$box xMin]
  }
  if {!$wrong} {
    pass "[llength $pins] pins on the $edge edge on $layer in order, [lindex $pins 0] to [lindex $pins end]"
  }
}
close $stream
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    fail "port [$bterm getName] is not in flow/pin_order.txt"
  }
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
if {abs([$clock_box xCenter] - [$die xCenter]) > $dbu} {
  fail "clk is not at the middle of the north edge"
} else {
  pass "clk at the middle of the north edge"
}
set candidate_east 0
set result_west [$die xMax]
foreach bterm [$block getBTerms] {
  set x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
  if {[string match cand_* [$bterm getName]]} {
    set candidate_east [expr {max($candidate_east, $x)}]
  } elseif {[string match res_* [$bterm getName]]} {
    set result_west [expr {min($result_west, $x)}]
  }
}
if {$candidate_east >= $result_west} {
  fail "the candidate stream reaches east of the result stream"
} else {
  pass "candidate stream west of the result stream"
}

# SCAN CHAINS
# Each chain is traced from its scan input through the SI pins to its scan
# output. Every flop must be in exactly one chain, with its SE on scan_en.
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    dict set flops $inst 0
  }
}
lassign [synchronizer_stages] first_stage second_stage
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set repeaters {}
    set next ""
    set ends 0
    foreach leaf [leaf_loads $net repeaters] {
      set pin [lindex $leaf 0]
      if {[string match *dbBTerm $pin] && [$pin getName] eq "scan_out\[$chain\]"} {
        set ends 1
      } elseif {[string match *dbITerm $pin] && [[$pin getMTerm] getName] eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$ends || $next eq ""} break
    if {![dict exists $flops $next]} {
      fail "chain $chain reaches [$next getName], which is no flop"
      break
    }
    if {[dict get $flops $next]} {
      fail "chain $chain reaches [$next getName] a second time"
      break
    }
    dict set flops $next 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$ends} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last eq $first_stage} {
    fail "chain $chain ends on the synchronizer's first stage"
  }
  lappend lengths $length
}
set outside [llength [lmap {inst seen} $flops {if {$seen} continue; set inst}]]
if {$outside} {
  fail "$outside flops are in no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  fail "chain lengths $lengths differ by $spread"
} else {
  pass "8 chains of $lengths flops, all [dict size $flops] flops in a chain"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set repeaters {}
set enabled 0
foreach leaf [leaf_loads $scan_enable repeaters] {
  set pin [lindex $leaf 0]
  if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] eq "SE" && [dict exists $flops [$pin getInst]]} {
    incr enabled
  }
}
if {$enabled != [dict size $flops]} {
  fail "[expr {[dict size $flops] - $enabled}] flops have SE off scan_en"
} else {
  pass "every SE on scan_en"
}

# SPARE CELLS
# With LFNST_SPARE_PITCH set, a cluster of every kind of spare cell must
# stand on each point of the grid. Each gate has every input on the
# cluster's tie cell, no load and do-not-touch set, and each flop its D on
# the tie, the ungated clock and scan_en. The largest distance from a point
# of the rows to the nearest cluster is judged below.
# LFNST_SPARE_USED names a file of the spare cells that a metal-only change
# has taken into use. Those may leave the tie and do-not-touch, but each pin
# that left the tie must be on a driven net, and each output must have a
# load. Every other spare cell is held to the rules above.
if {[info exists ::env(LFNST_SPARE_PITCH)]} {
  set pitch $::env(LFNST_SPARE_PITCH)
  set flop_nets {D tie CLK * SE * SI * QN *}
  set used {}
  if {[info exists ::env(LFNST_SPARE_USED)]} {
    set stream [open $::env(LFNST_SPARE_USED)]
    set used [split [string trim [read $stream]] "\n"]
    close $stream
    if {![llength $used]} {
      fail "$::env(LFNST_SPARE_USED) names no spare cell"
    }
    foreach name $used {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![is_spare $inst]} {
        fail "$name, taken into use, is not a spare cell"
      }
    }
  }

  # The clock tree's buffers and inverters are walked back to the port, and
  # no clock gate may stand on the way.
  proc clock_source {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
        return [expr {$driver eq "" ? "nothing" : [$driver getName]}]
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    return "nothing"
  }
  set clusters {}
  set spare_count 0
  set wrong 0
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr spare_count
    if {![regexp {^(spare_c\d+_r\d+)_(\w+)$} [$inst getName] -> cluster role]} {
      fail "[$inst getName] is named after no cluster"
      incr wrong
      continue
    }
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set low ${cluster}_low
    if {[is_flop $inst]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {$source ne "clk"} {
        fail "spare flop [$inst getName] is clocked from $source, not straight from clk"
        incr wrong
      }
    }
    set in_use [expr {[lsearch -exact $used [$inst getName]] >= 0}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$in_use && $net_name ne $low && !([is_flop $inst] && $pin ne "D")} {
        set drivers 0
        set loads 0
        if {$net ne "NULL"} {
          set drivers [llength [lsearch -all -inline [lmap other [$net getITerms] {$other isOutputSignal}] 1]]
          set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
        }
        if {$drivers != 1 || $loads < 1} {
          fail "spare pin [$inst getName]/$pin, taken into use, is on '$net_name' with $drivers drivers and $loads loads"
          incr wrong
        }
        continue
      }
      if {[is_flop $inst]} {
        set expected [dict get $flop_nets $pin]
        if {$expected eq "tie"} {
          set expected $low
        }
      } elseif {[$iterm isInputSignal] || $role eq "tie"} {
        set expected $low
      } else {
        set expected ""
      }
      if {![string match $expected $net_name]} {
        fail "spare pin [$inst getName]/$pin is on '$net_name', not '$expected'"
        incr wrong
      }
    }
    if {!$in_use && ![is_flop $inst] && ![$inst isDoNotTouch]} {
      fail "spare cell [$inst getName] is not do-not-touch"
      incr wrong
    }
  }
  set kinds [expr {[llength $spare_gates] / 2 + [llength $spare_flops] / 2 + 1}]
  set expected_clusters [expr {int(ceil([microns [$core dx]] / $pitch) * ceil([microns [$core dy]] / $pitch))}]
  dict for {cluster cells} $clusters {
    if {[llength $cells] != $kinds} {
      fail "cluster $cluster holds [llength $cells] cells, not $kinds"
      incr wrong
    }
  }
  if {[dict size $clusters] != $expected_clusters} {
    fail "[dict size $clusters] spare clusters, not the $expected_clusters of a $pitch um grid"
  } elseif {!$wrong} {
    pass "$spare_count spare cells in [dict size $clusters] clusters of $kinds, [llength $used] taken into use and driven, the others with inputs tied and outputs free but for the chains"
  }

  # Distance from points 1 um apart on the rows to the nearest cluster's
  # middle.
  set centers {}
  dict for {cluster cells} $clusters {
    set xs [lmap cell $cells {lindex $cell 0}]
    set ys [lmap cell $cells {lindex $cell 1}]
    lappend centers [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  }
  set farthest 0.0
  set farthest_point ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] - [$core yMin]) % (4 * ([$box yMax] - [$box yMin])) != 0} continue
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $dbu} {
      set nearest Inf
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {hypot($x - $cx, [$box yMin] - $cy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_point [format "(%.1f, %.1f)" [microns $x] [microns [$box yMin]]]
      }
    }
  }
  # A point can lie half a diagonal of the grid from its cluster's point,
  # 0.71 of the pitch, and a cluster may stand up to 6 um off its point
  # where the rows there are crowded, so one pitch is allowed.
  set farthest [microns $farthest]
  set limit $pitch
  if {$farthest > $limit} {
    fail [format "a point of the rows at %s lies %.1f um from the nearest spare cluster, over %.1f um" $farthest_point $farthest $limit]
  } else {
    pass [format "every point of the rows within %.1f um of a spare cluster (farthest %s), limit %.1f um" $farthest $farthest_point $limit]
  }
}

# ROUTING LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$lowest ne "M2" || $highest ne "M7"} {
  fail "signals route on $lowest to $highest, not M2 to M7"
} else {
  pass "signals route on M2 to M7"
}

if {$routed} {
  set lowest [$tech findRoutingLayer [$block getMinLayerForClock]]
  set highest [$tech findRoutingLayer [$block getMaxLayerForClock]]
  if {$lowest eq "NULL" || $highest eq "NULL"} {
    fail "the database holds no clock routing layers"
  } elseif {[$lowest getName] ne "M4" || [$highest getName] ne "M7"} {
    fail "the clock routes on [$lowest getName] to [$highest getName], not M4 to M7"
  } else {
    pass "the clock routes on M4 to M7"
  }
}

# WIRES
# Every net of two pins or more must be routed, and every net but the supply
# must have its wires and vias on M1 to M7, the specification's signal
# layers. Above M7 there may be nothing but the supply grid. The flow's
# narrower ranges are judged by the settings above and only reported here by
# layer, because every net reaches its M1 pins through V1 and short runs on
# M2 and M3.
proc level_of {layer} {
  if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
    set layer [$layer getUpperLayer]
  }
  return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}

proc record_layer {net kind layer} {
  set level [level_of $layer]
  if {$level < 1 || $level > 7} {
    dict lappend ::outside [$net getName] [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}]
  } else {
    dict set ::used $kind $level 1
  }
}

proc record_via {net kind via} {
  record_layer $net $kind [$via getBottomLayer]
  record_layer $net $kind [$via getTopLayer]
  dict incr ::vias "$kind [[$via getBottomLayer] getName]"
}

proc via_of {box} {
  set via [$box getTechVia]
  return [expr {$via eq "NULL" ? [$box getBlockVia] : $via}]
}

proc record_high {what layer} {
  if {[level_of $layer] > 7} {
    dict lappend ::high $what [$layer getName]
  }
}

if {$routed} {
  set opcodes {}
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
  }
  set decoder [odb::dbWireDecoder]
  set outside {}
  set high {}
  set used {}
  set lengths {}
  set vias {}
  set unrouted {}
  set wired 0
  set supply_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set layer [expr {[$box isVia] ? [[via_of $box] getTopLayer] : [$box getTechLayer]}]
          incr supply_shapes [expr {[level_of $layer] > 7}]
        }
      }
      continue
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wired
      $decoder begin $wire
      set layer NULL
      set last {}
      while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch -- $opcode {
          PATH - JUNCTION - SHORT - VWIRE {
            set layer [$decoder getLayer]
            set last {}
            record_layer $net $kind $layer
          }
          POINT - POINT_EXT {
            set point [lrange [expr {$opcode eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last] && $layer ne "NULL"} {
              set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
              dict incr lengths "$kind [$layer getName]" $length
            }
            set last $point
          }
          TECH_VIA {
            record_via $net $kind [$decoder getTechVia]
            set layer [$decoder getLayer]
          }
          VIA {
            record_via $net $kind [$decoder getVia]
            set layer [$decoder getLayer]
          }
          RECT {
            record_layer $net $kind [$decoder getLayer]
          }
        }
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          record_via $net $kind [via_of $box]
        } else {
          record_layer $net $kind [$box getTechLayer]
        }
      }
    }
  }

  # Ports, cells, macros and fill above M7
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        record_high "port [$bterm getName]" [$box getTechLayer]
      }
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getMaster] 1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          record_high "cell [$master getName]" [$box getTechLayer]
        }
      }
    }
    foreach box [$master getObstructions] {
      record_high "cell [$master getName]" [$box getTechLayer]
    }
  }
  foreach fill [$block getFills] {
    record_high "fill" [$fill getTechLayer]
  }

  # Wire length and vias by layer
  puts [format "WIRES %-6s %12s %12s %12s %12s" layer "signal um" "clock um" "signal vias" "clock vias"]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set row {}
    foreach kind {signal clock} {
      lappend row [expr {[dict exists $lengths "$kind $name"] ? [dict get $lengths "$kind $name"] / double($dbu) : 0.0}]
    }
    foreach kind {signal clock} {
      lappend row [expr {[dict exists $vias "$kind $name"] ? [dict get $vias "$kind $name"] : 0}]
    }
    if {[tcl::mathop::+ {*}$row] > 0} {
      puts [format "WIRES %-6s %12.1f %12.1f %12d %12d" $name {*}$row]
    }
  }

  if {[llength $unrouted]} {
    fail "[llength $unrouted] nets of two pins or more have no wires, for example [lindex $unrouted 0]"
  } else {
    pass "$wired nets routed, none left without wires"
  }
  set shown 0
  dict for {name layers} $outside {
    if {[incr shown] <= 5} {
      fail "net $name has wires on [lsort -unique $layers], outside M1 to M7"
    }
  }
  if {[dict size $outside]} {
    fail "[dict size $outside] nets with wires outside M1 to M7"
  } else {
    set ranges {}
    foreach kind {signal clock} {
      if {[dict exists $used $kind]} {
        set levels [lsort -integer [dict keys [dict get $used $kind]]]
        lappend ranges "$kind M[lindex $levels 0] to M[lindex $levels end]"
      } else {
        lappend ranges "$kind none"
      }
    }
    pass "wires and vias of every net but the supply on M1 to M7 ([join $ranges {, }])"
  }
  dict for {what layers} $high {
    fail "$what has shapes on [lsort -unique $layers], which only the supply grid may use"
  }
  if {![dict size $high]} {
    pass "no port, cell or fill shape above M7, where the supply has $supply_shapes shapes"
  }
}

set title [expr {$routed ? "CHECK ROUTED" : "CHECK FLOORPLAN"}]
if {$failures} {
  puts "$title FAIL ($failures)"
  exit 1
}
puts "$title PASS"
