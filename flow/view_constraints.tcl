set corners ss
source flow/backend.tcl
source flow/checks.tcl
read_stage $flow_dir/final.odb
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir
set mode $::env(VIEW_MODE)

# CONSTRAINTS
# The mode's constraints as the routed block reads them, with the port
# delays counted from the mean clock arrival of its registers. One mode a
# session, since a second read_sdc adds to the first.
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_constraints flow/lfnst_$mode.sdc
write_sdc -no_timestamp $views_dir/${design_top}_$mode.sdc
