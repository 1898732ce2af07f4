set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set design_top [expr {[info exists ::env(LFNST_TOP)] ? $::env(LFNST_TOP) : "lfnst"}]

# LIBERTY BY CORNER
# Stages after placement repair hold at SS and FF in one session, and the
# views read one corner each. A script sets corners before it sources this
# file. The macros have only a typical view, which every corner takes.
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
foreach corner $corners {
  set process [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

proc read_stage {path} {
  read_db $path

  # Clock wires are estimated on M5, where the tree is routed, and not at
  # the platform's mean clock resistance.
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

# CLOCK LATENCY BY GATE
# Clock arrival of every register clock pin, late at SS and early at FF,
# grouped by the clock gate that it sits behind (free for none), with the
# macros' clock pins and the registers on port paths. The last column is
# the farthest pin of the group from the mean over all registers.
proc clock_group_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return free
}

proc port_registers {} {
  set inputs [get_ports {cand_data[*] cand_valid res_ready}]
  set outputs [get_ports {cand_ready res_data[*] res_valid}]
  set names {}
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      dict set names [$inst getName] 1
    }
  }
  return [dict keys $names]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return ""
}

proc report_clock_groups {} {
  sta::worst_slack_cmd max
  set groups {}
  set all {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set key {macros all}
    } elseif {[string match SDFH* [$master getName]]} {
      set key [list registers [clock_group_of [$inst findITerm CLK]]]
    } elseif {[string match ICG* [$master getName]]} {
      set key {gates all}
    } else {
      continue
    }
    set pin [clock_pin_of $inst]
    if {$pin eq ""} continue
    set times [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    dict lappend groups $key $times
    if {[lindex $key 0] eq "registers"} {
      dict set all [$inst getName] $times
      dict lappend groups {registers all} $times
    }
  }
  foreach name [port_registers] {
    if {[dict exists $all $name]} {
      dict lappend groups {ports all} [dict get $all $name]
    }
  }

  set mean {}
  foreach column {0 1} {
    set sum 0.0
    dict for {name times} $all {
      set sum [expr {$sum + [lindex $times $column]}]
    }
    lappend mean [expr {$sum / max(1, [dict size $all])}]
  }
  puts [format "%-10s %-36s %6s | %-26s | %-26s" sinks behind count \
    "SS late mean min max off" "FF early mean min max off"]
  foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set line [format "%-10s %-36s %6d" {*}$key [llength $entries]]
    foreach column {0 1} {
      set times [lmap entry $entries {lindex $entry $column}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set center [lindex $mean $column]
      append line [format " | %6.1f %6.1f %6.1f %5.1f" \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high \
        [expr {max($high - $center, $center - $low)}]]
    }
    puts $line
  }
}

# Fillers and taps have no logic and stay out of the netlists.
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
