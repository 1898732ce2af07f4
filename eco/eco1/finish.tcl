source flow/backend.tcl
source flow/checks.tcl
set eco_dir $::env(ECO1_FLOW)
read_stage $eco_dir/routed.odb
set stage_start [clock seconds]

# FILLERS
# As in release 1.0's finish stage.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
if {![design_is_routed -verbose]} {
  utl::error FLW 140 "nets are left unrouted after the splice"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [physical_masters] $eco_dir/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $eco_dir/final.spef
}
set ::clock_tree_built 1
read_constraints flow/lfnst_flow.sdc
foreach corner $corners {
  read_spef -corner $corner $eco_dir/final.spef
}

# REPORTS
report_design_area
report_clock_groups
report_clock_skew -setup
report_clock_skew -hold
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "ECO1 finish on extracted wires: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $setup $hold $slew $capacitance]
puts "ECO1 finish: [expr {[clock seconds] - $stage_start}] s"
if {$setup < 0 || $hold < 0 || $slew || $capacitance} {
  utl::error FLW 141 "the ECO leaves timing misses"
}
