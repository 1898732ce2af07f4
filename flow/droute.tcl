source flow/backend.tcl
source flow/checks.tcl
read_stage $flow_dir/route.odb
file mkdir $flow_dir/reports

# DETAILED ROUTE
# The thread count is the one that make passes to openroad, so that the
# router's result does not depend on the machine. Signals stay on M2 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $flow_dir/reports/droute_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# CHECKS
# The router's last markers stay in its report. The flow goes on to the
# views with them, and sign-off allows none.
set markers 0
if {[file exists $flow_dir/reports/droute_drc.rpt]} {
  set stream [open $flow_dir/reports/droute_drc.rpt]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "DROUTE $markers markers left"
if {$markers} {
  utl::warn FLW 60 "$markers routing markers in $flow_dir/reports/droute_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 61 "nets are left unrouted"
}
report_design_area

write_db $flow_dir/droute.odb
