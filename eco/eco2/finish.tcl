source flow/backend.tcl
source flow/checks.tcl
set eco_dir $::env(ECO2_FLOW)
read_stage $eco_dir/routed.odb
set stage_start [clock seconds]

# LAYOUT
# No cell changed, so fill, taps and the supply grid are release 2.0's.
check_placement -verbose
check_supplies
if {![design_is_routed -verbose]} {
  utl::error FLW 210 "nets are left unrouted after the splice"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [physical_masters] $eco_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
set ::clock_tree_built 1
read_constraints flow/lfnst_flow.sdc
foreach corner $corners {
  read_spef -corner $corner $eco_dir/final.spef
}

# REPORTS
# The block's worst paths, then those through the spare cells taken into use.
set stream [open $eco_dir/spares_used.txt]
set used [split [string trim [read $stream]] "\n"]
close $stream
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_design_area
report_clock_skew -setup
report_clock_skew -hold
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay max -through $outputs -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay min -through $outputs -group_path_count 3 -fields {fanout cap slew} -digits 1
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "ECO2 finish on extracted wires: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $setup $hold $slew $capacitance]
foreach corner $corners {
  foreach {delay label} {max setup min hold} {
    set path [lindex [find_timing_paths -scenes $corner -path_delay $delay -through $outputs] 0]
    puts [format "ECO2 finish: worst %s through the spare cells at %s %.1f ps" $label $corner [sta::time_sta_ui [$path slack]]]
  }
}
puts "ECO2 finish: [expr {[clock seconds] - $stage_start}] s"
if {$setup < 0 || $hold < 0 || $slew || $capacitance} {
  utl::error FLW 211 "the ECO leaves timing misses"
}
