set corner $::env(VIEW_CORNER)
set top [expr {[info exists ::env(LFNST_TOP)] ? $::env(LFNST_TOP) : "lfnst"}]
set library $::env(VIEWS_DIR)/${top}_$corner.lib
set checks_dir $::env(CHECKS_DIR)
source tests/views/ports.tcl
read_liberty $library

# MODEL WRAPPER
# A top with one instance of the timing model, each port wired straight out.
set names {}
set declarations {}
set connections {}
foreach port [get_lib_pins ${top}_$corner/$top/*] {
  if {[$port is_bus_bit]} continue
  set name [$port name]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $checks_dir/lfnst_model_$corner.v
set file [open $wrapper w]
puts $file "module lfnst_model ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $top block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design lfnst_model

measure_ports $checks_dir/views_model_$corner.txt $::env(PORT_LOAD)
