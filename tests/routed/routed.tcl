set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : "build/flow"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "PASS $message"
}

proc verdict {name} {
  if {$::failures} {
    puts "$name FAIL ($::failures)"
    exit 1
  }
  puts "$name PASS"
  exit 0
}

# A missing input ends the check at once, so that nothing after it can pass.
proc require_files {name paths} {
  foreach path $paths {
    if {![file exists $path]} {
      fail "$path is missing"
    }
  }
  if {$::failures} {
    verdict $name
  }
}

# Copies that the flow's cloning made, named <register>_clone<n>
proc clone_copies {} {
  set clones {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] && [regexp {_clone\d+$} [$inst getName]]} {
      lappend clones $inst
    }
  }
  return $clones
}

proc original_of {name} {
  return [regsub -all {_clone\d+} $name ""]
}

# ROUTED DATABASE WITH PARASITICS
# The SPEF is read again after the constraints, because they set the port
# loads. PARASITICS=global estimates the wires from the global routes of a
# database that has no extraction yet.
proc read_routed {name} {
  set odb $::routed_dir/final.odb
  set spef $::routed_dir/final.spef
  if {$::parasitics eq "global"} {
    require_files $name [list $odb]
  } elseif {$::parasitics eq "spef"} {
    require_files $name [list $odb $spef]
  } else {
    fail "PARASITICS=$::parasitics is neither spef nor global"
    verdict $name
  }
  read_stage $odb
  if {$::parasitics eq "global"} {
    puts "NOTE parasitics estimated from the global routes of $odb: the figures are estimates, not a sign-off result"
    estimate_parasitics -global_routing
  } else {
    foreach corner $::corners {
      read_spef -corner $corner $spef
    }
  }
  set ::clock_tree_built 1
  read_constraints flow/lfnst_func.sdc
  if {$::parasitics eq "global"} {
    estimate_parasitics -global_routing
    return
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }

  # Clock tree dummy loads and unused outputs drive nothing and have no
  # parasitics, so only a driver with loads counts against the SPEF.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set idle 0
  set loaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    regexp {^Found \d+ (\w+)} $line -> section
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [[ord::get_db_block] findBTerm $name]
      set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr idle
    } else {
      incr loaded
    }
  }
  set partial 0
  regexp {Found (\d+) partially} $annotation -> partial
  puts "NOTE parasitics from $spef: $idle drivers without loads are unannotated"
  if {$loaded || $partial} {
    fail "$spef leaves $loaded loaded drivers unannotated and $partial partly annotated"
  }
}
