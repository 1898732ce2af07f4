source flow/setup.tcl
source flow/checks.tcl
read_stage $flow_dir/stitch.odb
read_constraints flow/lfnst_flow.sdc

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
# Setup at SS in the functional mode, from the flow's constraints with 5% OCV.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/detail.odb
write_def $flow_dir/detail.def

# CHECKS
check_macros
check_supplies
check_constrained
