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

# LOOPS
# A copy that feeds back into its own register's loop (an enable's hold mux,
# a counter, the sequencer's tick lines and handshakes) makes the register
# and its copies depend on each other, and sign-off's rtl check then pairs
# none of them with the RTL. Such loads stay on the register. The fan-in of
# every register is traced once, before any copy is made.
set fan_in [dict create]
set sources [dict create]
foreach register [$block getInsts] {
  if {![is_flop $register]} continue
  set cells [dict create $register 1]
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $cells $inst]} continue
        dict set cells $inst 1
        if {[is_flop $inst]} {
          dict lappend sources $register $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict set fan_in $register $cells
}

# Loops are the strongly connected groups of the register graph (Tarjan).
set index [dict create]
set lowest [dict create]
set on_stack [dict create]
set order 0
set stack {}
set group_of [dict create]
set members [dict create]
dict for {root _} $fan_in {
  if {[dict exists $index $root]} continue
  dict set index $root $order
  dict set lowest $root $order
  incr order
  lappend stack $root
  dict set on_stack $root 1
  set work [list [list $root 0]]
  while {[llength $work]} {
    lassign [lindex $work end] node next_source
    set node_sources [expr {[dict exists $sources $node] ? [dict get $sources $node] : {}}]
    if {$next_source < [llength $node_sources]} {
      lset work end 1 [expr {$next_source + 1}]
      set other [lindex $node_sources $next_source]
      if {![dict exists $index $other]} {
        dict set index $other $order
        dict set lowest $other $order
        incr order
        lappend stack $other
        dict set on_stack $other 1
        lappend work [list $other 0]
      } elseif {[dict exists $on_stack $other]} {
        dict set lowest $node [expr {min([dict get $lowest $node], [dict get $index $other])}]
      }
      continue
    }
    set work [lrange $work 0 end-1]
    if {[llength $work]} {
      set parent [lindex $work end 0]
      dict set lowest $parent [expr {min([dict get $lowest $parent], [dict get $lowest $node])}]
    }
    if {[dict get $lowest $node] == [dict get $index $node]} {
      set group {}
      while {1} {
        set other [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        dict unset on_stack $other
        lappend group $other
        dict set group_of $other $node
        if {$other eq $node} break
      }
      dict set members $node $group
    }
  }
}

# Cells and register D pins in the fan-in of every register on a loop
# through this one, itself included.
set loops [dict create]
proc loop_cells {register} {
  global fan_in sources group_of members loops
  set group [dict get $group_of $register]
  if {![dict exists $loops $group]} {
    set cells [dict create]
    set looped [dict get $members $group]
    if {[llength $looped] > 1 || ([dict exists $sources $register] && $register in [dict get $sources $register])} {
      foreach other $looped {
        set cells [dict merge $cells [dict get $fan_in $other]]
      }
    }
    dict set loops $group $cells
  }
  return [dict get $loops $group]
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
set kept [dict create]
for {set pass 1} {1} {incr pass} {
  set over {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || $inst in $synchronizer || [dict exists $kept $inst]} continue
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

    # Loop loads go to the register's own group. A copy carries the name of
    # the register that it was made from, so a copy cloned again in a later
    # pass finds that register's loops. The D pin of a copy is no loop load,
    # because copies drive no loop loads of their own: counting it would clone
    # every register upstream of a cloned one again.
    set original [$block findInst [regsub {(_clone[0-9]+)+$} $name ""]]
    set cells [loop_cells $original]
    set looped {}
    set others {}
    foreach leaf $leaves {
      set pin [lindex $leaf 0]
      set inst [expr {[string match *dbITerm $pin] ? [$pin getInst] : ""}]
      if {$inst ne "" && [is_flop $inst]} {
        set on_loop [expr {[[$pin getMTerm] getName] eq "D" && [dict exists $cells $inst]}]
      } else {
        set on_loop [expr {$inst ne "" && [dict exists $cells $inst]}]
      }
      if {$on_loop} {
        lappend looped $leaf
      } else {
        lappend others $leaf
      }
    }
    # A register with more loop loads than the limit keeps them all, behind
    # the buffers of the later repair, and the copies take the rest.
    if {[llength $looped] >= $limit} {
      utl::warn FLW 41 "[llength $looped] loop loads on $name stay on the register, over the limit of $limit"
      set groups [list $looped]
      if {[llength $others]} {
        lappend groups {*}[split_loads $others [expr {([llength $others] + $limit - 1) / $limit}]]
      }
      set nearest 0
      dict set kept $register 1
    } else {
      set count [expr {([llength $leaves] + $limit - 1) / $limit}]
      while {([llength $others] + $count - 1) / $count + [llength $looped] > $limit} {
        incr count
      }
      set groups [split_loads $others $count]
      lassign [$register getLocation] register_x register_y
      set distances {}
      foreach group $groups {
        lassign [centre_of $group] x y
        lappend distances [expr {abs($x - $register_x) + abs($y - $register_y)}]
      }
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lset groups $nearest [concat [lindex $groups $nearest] $looped]
    }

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
