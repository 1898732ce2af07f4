set corners {ss ff}
source flow/backend.tcl
source flow/checks.tcl
source flow/netlist.tcl
source tests/routed/routed.tcl
read_routed "PORT CLOCKS"

# CLOCK ARRIVALS
# Late at SS and early at FF, at the clock pin of every register.
sta::worst_slack_cmd max
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_flop $inst]} continue
  set pin [clock_pin_of $inst]
  if {$pin eq ""} continue
  dict set arrivals [$inst getName] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set ports {}
foreach name [port_registers] {
  if {[dict exists $arrivals $name]} {
    dict set ports $name [dict get $arrivals $name]
  }
}
if {![dict size $arrivals] || ![dict size $ports]} {
  fail "found [dict size $arrivals] registers with a clock arrival, [dict size $ports] of them at the ports"
  verdict "PORT CLOCKS"
}

# INSERTION DELAY
# The port budgets count from the mean register arrival, so a port path can
# lose 5% of the insertion delay on its reference and 5% on its register.
# At 400 ps that loss is 40 ps, the allowance that a register stage has for
# skew and clock OCV.
set limit 400.0
puts [format "%-10s %9s %9s %9s %9s %9s %9s" "" registers mean ports min max offset]
foreach column {0 1} corner {{SS late} {FF early}} {
  set all [lmap {name times} $arrivals {lindex $times $column}]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set times [lmap {name times} $ports {lindex $times $column}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set offset [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-10s %9d %9.1f %9d %9.1f %9.1f %9.1f" $corner [llength $all] $mean [llength $times] $low $high $offset]
  set latest ""
  dict for {name pair} $ports {
    if {[lindex $pair $column] == $high} {
      set latest $name
    }
  }
  if {$high > $limit} {
    fail [format "port register %s has %.1f ps of insertion delay %s, over %.0f ps" $latest $high $corner $limit]
  } else {
    pass [format "port registers have at most %.1f ps of insertion delay %s, within %.0f ps" $high $corner $limit]
  }
  puts [format "NOTE port registers lie up to %.1f ps from the mean %s, which the sign-off clocks check judges" $offset $corner]
}

verdict "PORT CLOCKS"
