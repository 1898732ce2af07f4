source flow/backend.tcl
source flow/checks.tcl
read_stage $flow_dir/droute.odb
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# EXTRACTED TIMING
# Hold is judged on the routed wires, at SS and FF, in the flow's mode with
# scan_en free, so that functional and shift paths are both seen.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/droute.spef
set ::clock_tree_built 1
read_constraints flow/lfnst_flow.sdc
foreach corner $corners {
  read_spef -corner $corner $flow_dir/droute.spef
}
report_worst_slack -max
report_worst_slack -min

# An ECO_HOLD_TARGET above zero repairs hold with that much in hand.
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]

proc hold_misses {} {
  set pins {}
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $::target \
                        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property [lindex [get_property $path_end points] end] pin]
      set slack [get_property $path_end slack]
      set name [get_full_name $pin]
      if {![dict exists $pins $name] || $slack < [lindex [dict get $pins $name] 1]} {
        dict set pins $name [list $pin $slack]
      }
    }
  }
  return $pins
}

set misses [hold_misses]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO [dict size $misses] hold misses, $electrical slew or capacitance misses on the routed wires"
if {![dict size $misses] && !$electrical} {
  write_db $flow_dir/eco.odb
  exit
}

# REPAIR
# Every cell that is placed now is locked, so that legalization moves only
# the new cells and no routed wire loses its pin. Slew and capacitance are
# repaired first, then hold, both on the extracted parasitics. Any hold miss
# that the repair leaves gets a delay cell of its own in front of its pin.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin [expr {max(5.0, $target)}] -max_passes 200 -verbose

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set left [hold_misses]
set index 0
dict for {name entry} $left {
  lassign $entry pin slack
  set cell [expr {$slack > $target - 8 ? "HB1xp67_ASAP7_75t_L" : "HB2xp67_ASAP7_75t_L"}]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts [format "ECO %s at %.1f ps gets %s" $name $slack $cell]
  incr index
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# Resized cells may have grown, so they are freed to move as well.
foreach inst $locked {
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# The nets on every new or resized cell lose their wires and are routed
# again. The rest keep theirs.
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO $added cells added, $resized resized, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $flow_dir/reports/eco_drc.rpt \
  -verbose 1

# CHECKS
set markers 0
if {[file exists $flow_dir/reports/eco_drc.rpt]} {
  set stream [open $flow_dir/reports/eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "ECO $markers markers left"
if {![design_is_routed -verbose]} {
  utl::error FLW 70 "nets are left unrouted after the ECO"
}
check_placement -verbose
report_design_area

write_db $flow_dir/eco.odb
