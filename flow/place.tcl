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

# Hierarchical synthesis leaves constant inputs at module boundaries, so one
# tie cell can drive hundreds of pins, and the timer then gives every gate on
# that net an input slew of about 2 ns. Each pin gets a tie cell of its own,
# after buffer removal has joined the tie nets.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# The cells fill 46% of the free rows at the start. A target of 53%, set
# when they filled 51%, left one 10 um bin at 60.4% after detailed placement
# once synthesis folded the arithmetic helpers. In run place-13, 48% brought
# the peak to 52.6% but cost 66 ps of setup after detailed placement, and
# 50% gave 55.1% for 14 ps. The placer stops at 5% overflow rather than
# 10%, because the bins left over the target put a bin beside kernel store
# B above 60% after legalization.
global_placement -timing_driven -density 0.50 -overflow 0.05
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
global_connect

# SPARE CELLS
if {[info exists ::env(LFNST_SPARE_PITCH)]} {
  source flow/spare.tcl
}

write_db $flow_dir/place.odb

# CHECKS
check_macros
check_supplies -floorplanning
check_constrained

# REPORTS
# Timing in the functional mode, which holds scan_en low as sign-off does.
report_design_area
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_worst_endpoints 30 $flow_dir/reports/paths_global.txt
