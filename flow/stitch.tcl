source flow/setup.tcl
source flow/checks.tcl
source flow/netlist.tcl
read_stage $flow_dir/clone.odb
read_constraints flow/lfnst_flow.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8

# CHAIN MEMBERS
# The synchronizer's second stage always follows its first, so that no chain
# ends on the first stage and the first stage feeds only the second.
lassign [synchronizer_stages] first_stage second_stage
set items {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || $inst eq $second_stage} continue
  lassign [$inst getLocation] x y
  set members [expr {$inst eq $first_stage ? [list $inst $second_stage] : [list $inst]}]
  lappend items [list $x $y $members]
  incr flop_count [llength $members]
}

# ORDER
# Flops are split by x into eight strips of equal count, chain 0 westmost.
# Each strip is walked down its west half and up its east half in bands of
# 2.7 um, alternating direction in each band, so that every chain starts and
# ends at the north edge where its pins are.
set items [lsort -integer -index 0 $items]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set strip {}
  set filled 0
  while {$filled < $size && $start < [llength $items]} {
    set item [lindex $items $start]
    set members [llength [lindex $item 2]]
    if {$filled + $members > $size} {
      # The synchronizer pair does not fit: take the next single flop first.
      set next [lindex $items $start+1]
      set items [lreplace $items $start $start+1 $next $item]
      continue
    }
    lappend strip $item
    incr filled $members
    incr start
  }

  set xs [lmap item $strip {lindex $item 0}]
  set split [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set band [expr {round(2.7 * $dbu)}]
  set order {}
  foreach half {west east} {
    set keyed {}
    foreach item $strip {
      lassign $item x y
      if {($half eq "west") != ($x < $split)} continue
      set row [expr {$y / $band}]
      set row_key [expr {$half eq "west" ? -$row : $row}]
      set x_key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row_key $x_key $item]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $entry 2 2]
    }
  }
  lappend chains $order
}

# STITCHING
# Each flop's scan input takes the previous flop's QN, so every chain
# inverts at each stage. The scan ports get a buffer each.
proc port_buffer {name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  set buffer [port_buffer "scan_in_buffer$chain" [location_of $scan_in]]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block "scan_chain${chain}_in"]
  [$buffer findITerm Y] connect $net

  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_qn"]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low. That driver is cut off and left to the
  # clean-up below.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]_chain"]
  $scan_out connect $out_net
  set buffer [port_buffer "scan_out_buffer$chain" [location_of $scan_out]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  incr chain
}

# CLEAN-UP
# Tie cells and buffers left without loads by the cut are removed. Spare
# cells are do-not-touch and stay.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [output_of $inst]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
global_connect

# CHAIN FILE
# One line a chain, from scan input to scan output, for the shift test.
set stream [open $flow_dir/scan_chains.txt w]
set chain 0
foreach order $chains {
  puts $stream "$chain [llength $order] [lmap flop $order {$flop getName}]"
  puts "STITCH chain $chain: [llength $order] flops"
  incr chain
}
close $stream
puts "STITCH removed $removed cells left without loads"

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# REPORTS
report_worst_slack -max
report_tns

write_db $flow_dir/stitch.odb

# CHECKS
check_macros
check_supplies -floorplanning
check_constrained
