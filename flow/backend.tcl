set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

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
# Latency at SS of every register clock pin, grouped by the clock gate that
# it sits behind (free for none), and of the macros' clock pins.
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

proc report_clock_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match SDFH* [$master getName]]} {
      set kind registers
    } elseif {[string match ICG* [$master getName]]} {
      set kind gates
    } else {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![get_property [$pin liberty_port] is_clock] || [get_property $pin direction] ne "input"} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set group [expr {$kind eq "registers" ? [clock_group_of $iterm] : "all"}]
      dict lappend groups "$kind $group" [get_property $pin arrival_max_rise]
    }
  }
  puts [format "%-12s %-32s %6s %8s %8s %8s" sinks behind count mean min max]
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-12s %-32s %6d %8.1f %8.1f %8.1f" {*}$key [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
