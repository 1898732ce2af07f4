source flow/setup.tcl
source flow/checks.tcl
source flow/netlist.tcl
read_stage $flow_dir/place.odb
read_constraints flow/lfnst_flow.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A register keeps at most 23 sinks of its own, so that with the next flop of
# its scan chain none drives more than 24.
set limit 23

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
# A register over the limit is copied, one copy for each cluster of sinks,
# and each copy is placed at the centre of its cluster. The copies are real
# scan flops, so they enter the chains and equivalence. A load that needs the
# inverted value gets its own inverter beside its cluster, since SDFH has
# only QN. The synchronizer is left alone.
set synchronizer [synchronizer_stages]
set clones 0
set cloned 0
# A register that feeds a cloned one gains the copies' D pins, so the count
# is taken again after each pass.
for {set pass 1} {1} {incr pass} {
  set over {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $synchronizer} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set repeaters {}
    if {[llength [leaf_loads $net repeaters]] > $limit} {
      lappend over $inst
    }
  }
  puts "CLONE pass $pass: [llength $over] registers over $limit sinks"
  if {![llength $over]} break
  if {$pass > 6} {
    utl::error FLW 40 "[llength $over] registers still over $limit sinks after six passes"
  }

  # The loads are traced again for each register, because a register cloned
  # earlier in the pass may hang its copies on this one's repeater nets.
  foreach register $over {
    set name [$register getName]
    set qn_net [[$register findITerm QN] getNet]
    set repeaters {}
    set leaves [leaf_loads $qn_net repeaters]
    if {[llength $leaves] <= $limit} continue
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
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "[$flop getName]_inverter"]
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

# CHECKS
check_macros
check_supplies -floorplanning
check_constrained
