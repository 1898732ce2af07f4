source flow/setup.tcl
source flow/checks.tcl
source flow/netlist.tcl
read_stage $flow_dir/place.odb
read_constraints flow/lfnst_flow.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit 24

# Splits leaf loads into count groups of near equal size by cutting the
# longer side of their spread, so that each group is one cluster of sinks.
proc split_loads {leaves count} {
  if {$count == 1} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [location_of [lindex $leaf 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach leaf $leaves x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $leaf]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set low [expr {$count / 2}]
  set cut [expr {[llength $leaves] * $low / $count}]
  return [concat [split_loads [lrange $sorted 0 $cut-1] $low] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc centre_of {leaves} {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [location_of [lindex $leaf 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
}

# CLONING
# Every register but the synchronizer drives at most 24 sinks. A register
# over that is copied, one copy for each cluster of sinks, and each copy is
# placed at the centre of its cluster. The copies are real scan flops, so
# they enter the chains and equivalence. A load that needs the inverted
# value gets its own inverter beside its cluster, since SDFH has only QN.
set synchronizer [synchronizer_stages]
set clones 0
set cloned 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set over {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $synchronizer} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set repeaters {}
    set leaves [leaf_loads $net repeaters]
    if {[llength $leaves] > $limit} {
      lappend over [list $inst $leaves $repeaters]
    }
  }
  puts "CLONE pass $pass: [llength $over] registers over $limit sinks"
  if {![llength $over]} break

  foreach entry $over {
    lassign $entry register leaves repeaters
    set name [$register getName]
    set qn_net [[$register findITerm QN] getNet]
    foreach leaf $leaves {
      [lindex $leaf 0] disconnect
    }
    foreach repeater $repeaters {
      set output_net [[output_of $repeater] getNet]
      odb::dbInst_destroy $repeater
      if {$output_net ne "NULL" && $output_net ne $qn_net} {
        odb::dbNet_destroy $output_net
      }
    }

    set groups [split_loads $leaves [expr {([llength $leaves] + $limit - 1) / $limit}]]
    lassign [$register getLocation] register_x register_y
    set distances {}
    foreach group $groups {
      lassign [centre_of $group] x y
      lappend distances [expr {abs($x - $register_x) + abs($y - $register_y)}]
    }
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]

    set index 0
    foreach group $groups {
      lassign [centre_of $group] x y
      if {$index == $nearest} {
        set flop $register
        set net $qn_net
      } else {
        incr clones
        set flop [odb::dbInst_create $block [$register getMaster] "${name}_clone$clones"]
        foreach pin {CLK D SE} {
          [$flop findITerm $pin] connect [[$register findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_clone${clones}_qn"]
        [$flop findITerm QN] connect $net
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
      }
      set inverted {}
      foreach leaf $group {
        lassign $leaf pin parity
        if {$parity} {
          lappend inverted $pin
        } else {
          $pin connect $net
        }
      }
      if {[llength $inverted]} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "[$flop getName]_q"]
        set q_net [odb::dbNet_create $block "[$flop getName]_q"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $q_net
        foreach pin $inverted {
          $pin connect $q_net
        }
        lassign [centre_of [lmap pin $inverted {list $pin 1}]] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      incr index
    }
    incr cloned
  }
}
global_connect
puts "CLONE $cloned registers, $clones copies"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# REPORTS
report_worst_slack -max
report_tns
report_design_area

write_db $flow_dir/clone.odb
