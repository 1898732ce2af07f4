source flow/backend.tcl
source flow/checks.tcl
set eco_dir $::env(ECO1_FLOW)
file mkdir $eco_dir/reports
read_stage $flow_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set stage_start [clock seconds]

# START STATE
# Every net's pins and every cell's master and place, to tell afterwards
# which nets changed and that no start cell moved.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# LOWER NETS
# Synthesis spreads the compare over a carry tree, so the nets that carry
# its result are found by simulating the netlist against the compare's
# definition. Gating the first of them gates its buffered copies too.
write_verilog -remove_cells [physical_masters] $eco_dir/start.v
exec python3 eco/eco1/lower_nets.py find $eco_dir/start.v --out $eco_dir/reports/lower_nets.txt >@ stdout
set stream [open $eco_dir/reports/lower_nets.txt]
set lower_nets [split [string trim [read $stream]] "\n"]
close $stream

remove_fillers

# REGISTER OUTPUTS
# Every flop has only QN, so the new logic reads inverted register values
# from the copy of each register, original or clone, whose output has the
# fewest loads, since some copies are at the fanout limit of 24.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {_clone\d+$} $name "" name
  regsub {\$.*$} $name "" name
  dict lappend registers $name $inst
}

proc register_inverted {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 120 "register $name is not in the database"
  }
  set best ""
  foreach inst [dict get $::registers $name] {
    set net [[$inst findITerm QN] getNet]
    set loads [llength [$net getITerms]]
    if {$best eq "" || $loads < $best_loads} {
      set best $net
      set best_loads $loads
    }
  }
  return $best
}

# NEW CELLS
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 121 "net $name exists already"
  }
  return $net
}

proc new_cell {master name pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 122 "cannot create $name of $master"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

set new_cells {}
set prefix core/cost/eco1_

# FLAG REGISTERS
# Names follow synthesis of the patched RTL, so that equivalence pairs
# them. Each takes the plain clock, as in the RTL, from the leaf net of the
# nearest ungated flop, which is chosen once the flops are placed.
set stages {eligible_s1_q eligible_s2_q eligible_s3_q eligible_q}
foreach stage $stages {
  dict set flag $stage [new_net core/cost/${stage}_n]
  dict set flag_d $stage [new_net ${prefix}${stage}_d]
  dict set flag_true $stage [new_net ${prefix}${stage}]
  dict set flops $stage [new_cell SDFHx1_ASAP7_75t_L "core/cost/${stage}\$_DFFE_PP_" \
    [list D [dict get $flag_d $stage] QN [dict get $flag $stage]]]
  new_cell INVx1_ASAP7_75t_L ${prefix}${stage}_inverter \
    [list A [dict get $flag $stage] Y [dict get $flag_true $stage]]
}

# RATE ENTRY OF THE FIRST BLOCK
set block_5 [lmap bit {0 1 2} {register_inverted "core/sequencer/serial_block_line_q\[5\]\[$bit\]"}]
set first [new_net ${prefix}first]
new_cell AND3x1_ASAP7_75t_L ${prefix}first_and [list A [lindex $block_5 0] B [lindex $block_5 1] C [lindex $block_5 2] Y $first]

# NONZERO LEVELS
# A level is zero when every inverted bit is 1. Unit 0 of the first block
# is the DC position and does not count.
foreach unit {0 1} {
  set quarters {}
  foreach quarter {0 1 2 3} {
    set pins {}
    foreach pin {A B C D} bit [lmap k {0 1 2 3} {expr {4 * $quarter + $k}}] {
      lappend pins $pin [register_inverted "core/quant/units\[$unit\].level_s6_q\[$bit\]"]
    }
    set net [new_net ${prefix}zero_${unit}_${quarter}]
    lappend pins Y $net
    new_cell AND4x1_ASAP7_75t_L ${prefix}zero_${unit}_${quarter}_and $pins
    lappend quarters $net
  }
  dict set zero $unit [new_net ${prefix}zero_${unit}]
  new_cell AND4x1_ASAP7_75t_L ${prefix}zero_${unit}_and \
    [list A [lindex $quarters 0] B [lindex $quarters 1] C [lindex $quarters 2] D [lindex $quarters 3] Y [dict get $zero $unit]]
}
set nonzero [new_net ${prefix}nonzero]
new_cell OAI21x1_ASAP7_75t_L ${prefix}nonzero_oai [list A1 [dict get $zero 0] A2 $first B [dict get $zero 1] Y $nonzero]

# STAGE 1: GATHER
# eligible_s1_q <= rate_valid ? (eligible_s1_q & ~rate_first) | nonzero : eligible_s1_q
set valid_5 [register_inverted "core/sequencer/serial_valid_line_q\[5\]"]
set valid_5_true [new_net ${prefix}rate_valid]
new_cell INVx1_ASAP7_75t_L ${prefix}rate_valid_inverter [list A $valid_5 Y $valid_5_true]
set kept [new_net ${prefix}kept]
new_cell NOR2x1_ASAP7_75t_L ${prefix}kept_nor [list A [dict get $flag eligible_s1_q] B $first Y $kept]
set gathered [new_net ${prefix}gathered]
new_cell OR2x2_ASAP7_75t_L ${prefix}gathered_or [list A $kept B $nonzero Y $gathered]
new_cell AO22x1_ASAP7_75t_L ${prefix}eligible_s1_q_mux [list A1 $valid_5_true A2 $gathered B1 $valid_5 \
  B2 [dict get $flag_true eligible_s1_q] Y [dict get $flag_d eligible_s1_q]]

# STAGES 2 AND 3: PRODUCT AND TERM LOADS
# A load is the line's valid bit with the last block, 7 at four lanes.
foreach {stage line source} {eligible_s2_q 6 eligible_s1_q eligible_s3_q 7 eligible_s2_q} {
  set load_n [new_net ${prefix}${stage}_load_n]
  set load [new_net ${prefix}${stage}_load]
  new_cell OR4x1_ASAP7_75t_L ${prefix}${stage}_load_or [list \
    A [register_inverted "core/sequencer/serial_valid_line_q\[$line\]"] \
    B [register_inverted "core/sequencer/serial_block_line_q\[$line\]\[0\]"] \
    C [register_inverted "core/sequencer/serial_block_line_q\[$line\]\[1\]"] \
    D [register_inverted "core/sequencer/serial_block_line_q\[$line\]\[2\]"] Y $load_n]
  new_cell INVx1_ASAP7_75t_L ${prefix}${stage}_load_inverter [list A $load_n Y $load]
  new_cell AO22x1_ASAP7_75t_L ${prefix}${stage}_mux [list A1 $load A2 [dict get $flag_true $source] \
    B1 $load_n B2 [dict get $flag_true $stage] Y [dict get $flag_d $stage]]
}

# OUTPUT CONTEXT
# Captured with the first completed output of a pass, as the sequencer's
# output context is: inverse line 6 valid, first, at the last row tick (3).
set context_n [new_net ${prefix}context_load_n]
set context [new_net ${prefix}context_load]
new_cell OR4x1_ASAP7_75t_L ${prefix}context_load_or [list \
  A [register_inverted "core/sequencer/inv_valid_line_q\[6\]"] \
  B [register_inverted "core/sequencer/inv_first_line_q\[6\]"] \
  C [register_inverted "core/sequencer/inv_tick_line_q\[6\]\[0\]"] \
  D [register_inverted "core/sequencer/inv_tick_line_q\[6\]\[1\]"] Y $context_n]
new_cell INVx1_ASAP7_75t_L ${prefix}context_load_inverter [list A $context_n Y $context]
new_cell AO22x1_ASAP7_75t_L ${prefix}eligible_q_mux [list A1 $context A2 [dict get $flag_true eligible_s3_q] \
  B1 $context_n B2 [dict get $flag_true eligible_q] Y [dict get $flag_d eligible_q]]

# LOWER GATES
# The compare result is cleared while the pass's kernel is not eligible.
# The gate sits between the result's driver and all its loads, so the net
# keeps its name and its loads.
set count 0
foreach line $lower_nets {
  lassign $line name polarity
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$net eq "NULL" || $driver eq "NULL"} {
    utl::error FLW 123 "lower net $name has no driver"
  }
  set ungated [new_net ${prefix}lower_ungated_$count]
  $driver disconnect
  $driver connect $ungated
  if {$polarity eq "true"} {
    new_cell AND2x2_ASAP7_75t_SL ${prefix}lower_and_$count \
      [list A $ungated B [dict get $flag_true eligible_q] Y $net]
  } else {
    new_cell OR2x2_ASAP7_75t_SL ${prefix}lower_or_$count \
      [list A $ungated B [dict get $flag eligible_q] Y $net]
  }
  incr count
}

# PLACEMENT
# A new cell starts at the mean place of the cells it connects to, new ones
# included after the first round, and is then legalized with every start
# cell locked.
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach round {1 2 3} {
  foreach inst $new_cells {
    set place [mean_place $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# FLAG CLOCKS
# The leaf net and the scan enable of the nearest flop on the ungated clock
# whose leaf has room for one more sink.
set free_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_cells $inst] < 0} {
    set clock [$inst findITerm CLK]
    if {[clock_group_of $clock] eq "free"} {
      lappend free_flops $inst
    }
  }
}
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach stage $stages {
  set inst [dict get $flops $stage]
  set candidates {}
  foreach flop $free_flops {
    if {[llength [[[$flop findITerm CLK] getNet] getITerms]] <= 24} {
      lappend candidates $flop
    }
  }
  set neighbour [nearest $inst $candidates]
  set leaf [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  puts "ECO1 clock: $stage on [$leaf getName], beside [$neighbour getName]"
}

# SCAN CHAINS
# Chain 0 holds 1,224 flops and the others 1,223, so each new flop joins
# its own chain of 1,223. It goes after the nearest flop that feeds the next
# one directly, since a link through hold buffers would lose its buffers'
# load. Its scan input takes that flop's output, and the next flop's scan
# input takes the new flop's.
set stream [open $flow_dir/scan_chains_cts.txt]
set chains {}
set chain_indices {}
foreach line [split [string trim [read $stream]] "\n"] {
  lappend chain_indices [lindex $line 0]
  lappend chains [lrange $line 2 end]
}
close $stream
set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
set free_chains {}
foreach index [lsearch -all [lmap chain $chains {llength $chain}] $shortest] {
  lappend free_chains $index
}
foreach stage $stages {
  set inst [dict get $flops $stage]
  set candidates {}
  foreach index $free_chains {
    set chain [lindex $chains $index]
    foreach name [lrange $chain 0 end-1] next_name [lrange $chain 1 end] {
      set flop [$block findInst $name]
      set next_flop [$block findInst $next_name]
      if {[[$next_flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
        lappend candidates $flop
      }
    }
  }
  set previous [nearest $inst $candidates]
  set previous_name [$previous getName]
  foreach index $free_chains {
    set position [lsearch -exact [lindex $chains $index] $previous_name]
    if {$position >= 0} break
  }
  set chain [lindex $chains $index]
  set next [$block findInst [lindex $chain [expr {$position + 1}]]]
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect [[$inst findITerm QN] getNet]
  lset chains $index [linsert $chain [expr {$position + 1}] [$inst getName]]
  set free_chains [lsearch -all -inline -not -exact $free_chains $index]
  puts "ECO1 scan: $stage joins chain $index after $previous_name"
}
set stream [open $eco_dir/scan_chains.txt w]
foreach chain $chains index $chain_indices {
  puts $stream "$index [llength $chain] $chain"
}
close $stream
set lengths [lmap chain $chains {llength $chain}]
puts "ECO1 scan: chain lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 124 "chain lengths differ by more than one: $lengths"
}
global_connect
check_supplies

# TIMING ON PLACEMENT ESTIMATES
set ::clock_tree_built 1
read_constraints flow/lfnst_flow.sdc
estimate_parasitics -placement
set gate_names {}
set flop_names {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_names [$inst getName]
  } else {
    lappend gate_names [$inst getName]
  }
}
set gate_outputs [get_pins -of_objects [get_cells $gate_names] -filter "direction == output"]
set flop_inputs [get_pins -of_objects [get_cells $flop_names] -filter "name == D"]
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -through $gate_outputs -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay min -to $flop_inputs -group_path_count 3 -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
set moved 0
set removed 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
}
set overloaded {}
foreach name $changed {
  set net [$block findNet $name]
  set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$sinks > 24} {
    lappend overloaded "$name ($sinks)"
  }
}
if {[llength $overloaded]} {
  utl::error FLW 126 "changed nets over the fanout limit of 24: [join $overloaded {, }]"
}
set stream [open $eco_dir/new_cells.txt w]
puts $stream [join [lmap inst $new_cells {$inst getName}] "\n"]
close $stream
set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join $changed "\n"]
close $stream
puts "ECO1 edit: [llength $new_cells] cells added, 0 resized, $removed removed, $moved moved, [llength $changed] nets changed"
if {$removed || $moved} {
  utl::error FLW 125 "$removed start cells removed and $moved moved"
}

write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def
write_verilog -remove_cells [physical_masters] $eco_dir/edit.v
exec python3 eco/eco1/lower_nets.py check $eco_dir/start.v $eco_dir/edit.v >@ stdout
puts "ECO1 edit: [expr {[clock seconds] - $stage_start}] s"
