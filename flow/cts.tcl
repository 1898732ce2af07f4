source flow/backend.tcl
source flow/checks.tcl
read_stage $flow_dir/detail.odb
read_constraints flow/lfnst_flow.sdc
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them well ahead of the registers around them. Their clock pins leave the
# clock net here and join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property [$pin liberty_port] is_clock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend macro_clock_pins [list $iterm [$iterm getNet] $pin]
    $iterm disconnect
  }
}
puts "CTS [llength $macro_clock_pins] macro clock pins held off the tree"

# CLOCK TREE
# BUFx12 in LVT throughout, with leaf clusters of at most 20 sinks within
# 25 um. The tree builder puts the clock gates on a tree of their own, builds
# each gate's subtree, and delays the register tree until the gated and free
# registers meet. The gates are then clocked about 120 ps ahead of the
# registers, which their enable paths can afford.
set_routing_layers -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets

# Each macro gets a clock buffer of its own beside its clock pins. A clock
# pin loads 25 fF, as much as a full leaf cluster, so no tree net takes it
# directly. The buffer is fed from the net that drives the buffer above the
# nearest leaf, among the leaves that the macro's old net still reaches
# through tree buffers alone (never through a clock gate). The SRAM is then
# clocked about one buffer stage ahead of the registers around it, which
# covers part of the 50 ps of hold that its inputs need. Its read data, at
# 220 ps from the clock, gains the same time.
proc free_leaf_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    set below [free_leaf_buffers [$output getNet]]
    if {[llength $below]} {
      lappend buffers {*}$below
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend buffers $inst
        break
      }
    }
  }
  return $buffers
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_pins {}
set macro_roots {}
foreach entry $macro_clock_pins {
  lassign $entry iterm old_net pin
  dict lappend macro_pins [[$iterm getInst] getName] [list $iterm $pin]
  dict set macro_roots [[$iterm getInst] getName] $old_net
}
dict for {name entries} $macro_pins {
  set iterms [lmap entry $entries {lindex $entry 0}]
  set pins [lmap entry $entries {lindex $entry 1}]
  set macro [$block findInst $name]
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  set nearest_distance inf
  foreach buffer [free_leaf_buffers [dict get $macro_roots $name]] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 40 "no free leaf of the clock tree for $name"
  }
  set net [[$nearest findITerm A] getNet]
  set above [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$above getMaster] getName]]} {
    set net [[$above findITerm A] getNet]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }

  regsub -all {[^A-Za-z0-9_]} $name _ label

  # The buffer stands 3 um outside the macro edge that carries the pins.
  set box [$macro getBBox]
  set outside [expr {3 * $dbu}]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $outside : [$box xMax] + $outside}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_macro_$label -net_name clknet_macro_$label
  puts [format "CTS %s clocked from %s, above leaf buffer %s %.1f um away" $name \
    [$net getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}

# PORT BUDGETS
# With the tree built, the constraints are read again so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints flow/lfnst_flow.sdc
estimate_parasitics -placement

# REPORTS BEFORE REPAIR
report_cts
report_clock_groups
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Slew and capacitance are repaired first, on the clock tree's wires.
# Setup is repaired at SS. Hold is repaired at SS and FF with 20 ps in hand
# for routing and for the top's flat timing. The kit's HB delay cells are
# freed for hold alone, since one does the work of several small buffers.
repair_design
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 20 -verbose
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_cts
report_clock_groups
report_clock_skew -setup
report_clock_skew -hold
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHECKS
check_macros
check_supplies
check_constrained

write_db $flow_dir/cts.odb
