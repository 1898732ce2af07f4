source flow/setup.tcl
source flow/macros.tcl
read_stage $flow_dir/results/asap7/$design_top/base/1_synth.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# AREA
# The outline is fixed at RTL freeze: a 3:2 die with the long edge south,
# sized for 54% utilization of the frozen RTL's cells after the scan swap
# (each flop gains 0.073 um2), with taps and macros. The core sits 2.16 um
# (eight rows) inside it. The utilization that this netlist gives is
# reported here and judged by the floorplan check.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {0.073 * $flops}]

# LFNST_OUTLINE gives the core as "width height" in um, or, until RTL
# freeze, the utilization from which a 3:2 die is sized for this netlist.
# Spare cells (flow/spare.tcl) are counted in once LFNST_SPARE_PITCH sets
# their grid.
set margin 2.16
set outline [expr {[info exists ::env(LFNST_OUTLINE)] ? $::env(LFNST_OUTLINE) : "197.370 130.140"}]
set spare_pitch [expr {[info exists ::env(LFNST_SPARE_PITCH)] ? $::env(LFNST_SPARE_PITCH) : 0}]
source flow/spare_cells.tcl

proc tap_area {core_width core_height} {
  set tap_count [expr {round($core_height / 0.27) * (2 + ceil($core_width / 25.0))}]
  return [expr {$tap_count * 0.108 * 0.27}]
}

proc spare_area {core_width core_height} {
  if {$::spare_pitch == 0} {
    return 0.0
  }
  set clusters [expr {ceil($core_width / $::spare_pitch) * ceil($core_height / $::spare_pitch)}]
  return [expr {$clusters * [spare_cluster_area]}]
}

if {[llength $outline] == 2} {
  lassign $outline core_width core_height
} else {
  set core_height 100.0
  for {set step 0} {$step < 20} {incr step} {
    set core_width [expr {1.5 * ($core_height + 2 * $margin) - 2 * $margin}]
    set used [expr {$cell_area + $scan_area + $macro_area + [tap_area $core_width $core_height] + [spare_area $core_width $core_height]}]
    set core_height [expr {sqrt($used / $outline / 1.5 + pow($margin / 3.0, 2)) - $margin / 3.0}]
  }
  set core_height [expr {round($core_height / 0.27) * 0.27}]
  set core_width [expr {round((1.5 * ($core_height + 2 * $margin) - 2 * $margin) / 0.054) * 0.054}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set tap_area [tap_area $core_width $core_height]
set spare_area [spare_area $core_width $core_height]
puts [format "AREA cells %.1f scan %.1f (%d flops) taps %.1f spare %.1f macros %.1f um2, %.1f%% of the core" \
  $cell_area $scan_area $flops $tap_area $spare_area $macro_area \
  [expr {100 * ($cell_area + $scan_area + $tap_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "AREA die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Kernel stores stand against the north edge in the middle, A mirrored and B
# not, so that their pins face each other across one channel. Coefficient
# buffers stand against the west edge and result buffers against the east
# edge, just above the south band, with their pins facing the logic.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set middle [expr {$die_width / 2}]
set channel 18.0
set band 40.0
set gap 4.32

set kernel_a [macro_of kernel_a]
set kernel_b [macro_of kernel_b]
set kernel_height [expr {[[$kernel_a getMaster] getHeight] / double($dbu)}]
set kernel_width [expr {[[$kernel_a getMaster] getWidth] / double($dbu)}]
# place_macro puts the pins on the M4 tracks, 48 nm apart, so the kernel
# stores start on that pitch below the core's top edge.
set kernel_y [expr {floor(($core_top - $kernel_height) / 0.048) * 0.048}]
place_macro -macro_name [$kernel_a getName] -orientation MY \
  -location [list [expr {$middle - $channel / 2 - $kernel_width}] $kernel_y]
place_macro -macro_name [$kernel_b getName] -orientation R0 \
  -location [list [expr {$middle + $channel / 2}] $kernel_y]

set y [expr {$margin + $band}]
foreach role {coef_a coef_b} {
  set macro [macro_of $role]
  place_macro -macro_name [$macro getName] -orientation MY -location [list $core_left $y]
  set y [expr {$y + [[$macro getMaster] getHeight] / double($dbu) + $gap}]
}

set y [expr {$margin + $band}]
foreach role {result_a result_b} {
  set macro [macro_of $role]
  set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name [$macro getName] -orientation R0 -location [list [expr {$core_right - $width}] $y]
  set y [expr {$y + [[$macro getMaster] getHeight] / double($dbu) + $gap}]
}

# KEEP-OUTS
# Rows stop 2.16 um from every macro. In front of the pins a further band of
# 6 um is held to about 45% density, which leaves room for the hold buffers
# that the macro inputs need. The global placer fills what a blockage leaves
# free to its own target of about 55%, so the bands are set to 82%. The rest
# of the kernel channel needs no blockage, since the 55% allowed there is the
# placer's own target. The blockages are made soft, because the detailed
# placer and the tree builder take any other blockage as a hard one.
set halo 2.16
set pin_band 6.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu) - $halo}]
  set top [expr {[$box yMax] / double($dbu) + $halo}]
  if {[$inst getOrient] eq "MY"} {
    set from [expr {$right + $halo}]
    set to [expr {$from + $pin_band}]
  } else {
    set to [expr {$left - $halo}]
    set from [expr {$to - $pin_band}]
  }
  set blockage [create_blockage -region [list $from [expr {max($bottom, $margin)}] $to [expr {min($top, $core_top)}]] -max_density 82]
  $blockage setSoft
}

# The placer packs the rows beside the outer side of each kernel store to
# over 60%, because its density bins there straddle the macro. A strip as
# wide as the pin band is held lower on that side.
foreach role {kernel_a kernel_b} {
  set box [[macro_of $role] getBBox]
  if {$role eq "kernel_a"} {
    set to [expr {[$box xMin] / double($dbu) - $halo}]
    set from [expr {$to - $pin_band}]
  } else {
    set from [expr {[$box xMax] / double($dbu) + $halo}]
    set to [expr {$from + $pin_band}]
  }
  set bottom [expr {[$box yMin] / double($dbu) - $halo}]
  set blockage [create_blockage -region [list $from $bottom $to $core_top] -max_density 60]
  $blockage setSoft
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# PINS
# Pins are spread evenly over the span that flow/pin_order.txt gives each
# group, on the tracks of their layer.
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
  set layer_object [$tech findLayer $layer]
  set pitch [expr {[$layer_object getPitchX] / double($dbu)}]
  set grid [$block findTrackGrid $layer_object]
  set offset [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
  set first_x [expr {$from * $die_width}]
  set step [expr {[llength $pins] > 1 ? ($to - $from) * $die_width / ([llength $pins] - 1) : 0}]
  set pin_y [expr {$edge eq "south" ? 0 : $die_height}]
  set index 0
  foreach pin $pins {
    set x [expr {$first_x + $index * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $pin_y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}
close $stream

# CHECKS
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 2 "port [$bterm getName] has no place in flow/pin_order.txt"
  }
}

write_db $flow_dir/floorplan.odb
