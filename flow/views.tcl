set corners ss
source flow/backend.tcl
source flow/checks.tcl
read_stage $flow_dir/final.odb
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/lfnst.lef

# NETLIST
write_verilog -remove_cells [physical_masters] $views_dir/lfnst.v

# CONSTRAINTS
# The functional constraints as the routed block reads them, with the port
# delays counted from the mean clock arrival of its registers.
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_constraints flow/lfnst_func.sdc
write_sdc -no_timestamp $views_dir/lfnst.sdc
file copy -force $flow_dir/final.spef $views_dir/lfnst.spef
