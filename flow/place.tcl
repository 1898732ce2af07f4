source flow/setup.tcl
source flow/checks.tcl
read_stage $flow_dir/scan.odb
read_constraints flow/lfnst_flow.sdc

# Signals route on M2 to M7, and later stages take the range from the
# database.
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
# Synthesis buffers go first, since the placer's timing mode buffers again
# from placed wires.
remove_buffers
buffer_ports
global_placement -timing_driven -density 0.55
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
global_connect

# REPORTS
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {input_pin fanout cap slew} -digits 1

write_db $flow_dir/place.odb

# CHECKS
check_macros
check_supplies -floorplanning
check_constrained
