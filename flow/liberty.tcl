set corners [list $::env(VIEW_CORNER)]
source flow/backend.tcl
read_stage $flow_dir/final.odb
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
file mkdir $views_dir

# TIMING MODEL
# One corner a session, since with several loaded the fast model takes the
# slow clock-to-output. The constraints name no driving cell, which the
# model would count into every arc.
read_spef $flow_dir/final.spef
read_sdc flow/lfnst_views.sdc
write_timing_model -scene $corners -library_name lfnst_$corners -cell_name lfnst $views_dir/lfnst_$corners.lib
