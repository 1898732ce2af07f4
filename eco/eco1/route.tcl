set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir $::env(ECO1_FLOW)
set stage_start [clock seconds]

# SCRATCH DESIGN
# Read from the DEF in which every unchanged net is special wiring, so that
# the router sees those wires as fixed and routes only the changed nets.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/scratch.def

# ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -verbose
detailed_route \
  -output_drc $eco_dir/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter 15 \
  -verbose 1

set markers 0
if {[file exists $eco_dir/reports/route_drc.rpt]} {
  set stream [open $eco_dir/reports/route_drc.rpt]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "ECO1 route: $markers markers left"
if {$markers} {
  utl::error FLW 130 "$markers routing markers after the route of the changed nets, see $eco_dir/reports/route_drc.rpt"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 131 "changed nets are left unrouted"
}
write_def $eco_dir/scratch_routed.def
puts "ECO1 route: [expr {[clock seconds] - $stage_start}] s"
