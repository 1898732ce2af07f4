source flow/backend.tcl
source flow/checks.tcl
source flow/spare_cells.tcl
source flow/netlist.tcl
set eco_dir $::env(ECO2_FLOW)
file mkdir $eco_dir/reports
read_stage $flow_dir/final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# START STATE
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
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# PLACES AND DISTANCES
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 200 "net [$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# REGISTER OUTPUTS
# Every flop has only QN. A register may have clones, and its true value
# stands on the output of an inverter on a copy's QN. A copy serves only if
# its sinks, counted through buffers and inverters, stay within the fanout
# limit of 24 with the new loads, and the one nearest to the new logic is
# taken.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub {_clone\d+$} $name "" name
  regsub {\$.*$} $name "" name
  dict lappend registers $name $inst
}

proc original_register {name} {
  foreach inst [dict get $::registers $name] {
    if {![string match *_clone* [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 215 "register $name has only clones"
}

proc register_copies {name polarity {loads 0}} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 201 "register $name is not in the database"
  }
  set nets {}
  foreach inst [dict get $::registers $name] {
    set inverted [[$inst findITerm QN] getNet]
    set repeaters {}
    if {$loads && [llength [leaf_loads $inverted repeaters]] + $loads > 24} continue
    if {$polarity eq "inverted"} {
      lappend nets $inverted
      continue
    }
    foreach iterm [loads_of $inverted] {
      if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {!$loads && ![llength $nets]} {
    utl::error FLW 202 "register $name has no $polarity output"
  }
  return $nets
}

# The copy of a signal, among several nets that carry it, whose driver or
# nearest load lies closest to a place, since its wire already runs there.
# Copies whose pins span more than 100 um (half perimeter) come last, since
# they have little slew left for a branch (the reset net of the beat
# register's load copies reached 330 ps with one).
proc nearest_pin {net place} {
  set pins [lmap inst [concat [list [driver_of $net]] [lmap iterm [loads_of $net] {$iterm getInst}]] {center $inst}]
  set near [tcl::mathfunc::min {*}[lmap pin $pins {distance $pin $place}]]
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 100 * $::dbu} {
    incr near [expr {1000 * $::dbu}]
  }
  return $near
}

proc nearest_copy {nets place} {
  set best ""
  foreach net $nets {
    if {[llength [loads_of $net]] >= 24} continue
    set near [nearest_pin $net $place]
    if {$best eq "" || $near < $best_near} {
      set best $net
      set best_near $near
    }
  }
  if {$best eq ""} {
    utl::error FLW 203 "no copy of [[lindex $nets 0] getName] has room for a load"
  }
  return $best
}

# A net and every net that its buffers drive.
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# CONFIGURATION WRITE AND ELIGIBILITY FLAG
# The offset store's write enable is cfg_write with target 2, so its driver
# has the inverted target_q[0], the true target_q[1] and cfg_write as its
# three inputs. The flag register's D is context_load ? eligible_s3_q :
# eligible_q, as OA21 (eligible_q | context_load) & NAND(~eligible_s3_q,
# context_load).
set offset_driver [driver_of [$block findNet offset_we]]
set target_nets [concat [register_copies parser/target_q\[0\] inverted] [register_copies parser/target_q\[1\] true]]
set write_net ""
foreach iterm [$offset_driver getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $target_nets [$iterm getNet]] < 0} {
    set write_net [$iterm getNet]
  }
}
if {$write_net eq ""} {
  utl::error FLW 204 "the offset write enable's driver [$offset_driver getName] has no cfg_write input"
}
set write_copies [buffer_tree $write_net]

set flag_register [original_register core/cost/eligible_q]
set flag_mux [driver_of [[$flag_register findITerm D] getNet]]
set stage3_inverted [lindex [register_copies core/cost/eligible_s3_q inverted] 0]
set repeaters {}
if {[llength [leaf_loads $stage3_inverted repeaters]] >= 24} {
  utl::error FLW 214 "eligible_s3_q has no room for the flag term's load"
}
if {![string match OA21x* [[$flag_mux getMaster] getName]]} {
  utl::error FLW 205 "eligible_q is loaded through [[$flag_mux getMaster] getName], not OA21"
}
set flag_nand [driver_of [[$flag_mux findITerm B] getNet]]
set context_load [[$flag_mux findITerm A2] getNet]
set nand_inputs [lsort [list [[$flag_nand findITerm A] getNet] [[$flag_nand findITerm B] getNet]]]
if {![string match NAND2x* [[$flag_nand getMaster] getName]] || $nand_inputs ne [lsort [list $stage3_inverted $context_load]]} {
  utl::error FLW 206 "the flag's load term [$flag_nand getName] is not NAND(~eligible_s3_q, context_load)"
}

# SPARE CLUSTERS
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+_r\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
set taken {}

# The cluster nearest to a list of places, by the sum of distances, among
# those whose roles are still free.
proc pick_cluster {roles places} {
  set best ""
  dict for {cluster cells} $::clusters {
    set free 1
    foreach role $roles {
      if {![dict exists $cells $role] || [dict exists $::taken $cluster $role]} {
        set free 0
      }
    }
    if {!$free} continue
    set here [center [dict get $cells tie]]
    set sum 0
    foreach place $places {
      incr sum [distance $here $place]
    }
    if {$best eq "" || $sum < $best_sum} {
      set best $cluster
      set best_sum $sum
    }
  }
  if {$best eq ""} {
    utl::error FLW 207 "no spare cluster has $roles free"
  }
  foreach role $roles {
    dict set ::taken $best $role 1
  }
  return $best
}

proc cluster_place {cluster} {
  return [center [dict get $::clusters $cluster tie]]
}

# A spare cell taken into use loses do-not-touch, and each pin that it uses
# leaves the tie net. Inputs it does not name stay tied low.
set used {}
proc use_spare {cluster role pins} {
  set inst [dict get $::clusters $cluster $role]
  $inst setDoNotTouch 0
  set tie [$::block findNet ${cluster}_low]
  $tie setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::used [list $inst $pins]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 208 "net $name exists already"
  }
  return $net
}

# CLUSTERS BY FUNCTION
# The enable register sits between the payload bits, which the beat
# register holds in the south band, and the flag register of the cost unit.
# The control decode sits at the target register, and the kernel select at
# the flag.
set beat_places [lmap bit {0 1} {center [original_register parser/beat_q\[$bit\]]}]
set enable_cluster [pick_cluster {flop0 flop1 inv nor aoi} [concat $beat_places [list [center $flag_mux]]]]
set enable_place [cluster_place $enable_cluster]
set hold_cluster [pick_cluster {nor aoi} [list $enable_place [lindex $beat_places 1]]]

# PAYLOAD BITS
# A payload bit whose register has no copy with room for a load gets a new
# copy: a spare flop from the cluster nearest the enable register, loading
# the register's own next state, so that it always holds the same value.
set clones {}
proc payload_bit {bit place} {
  set name parser/beat_q\[$bit\]
  set copies [register_copies $name inverted 1]
  if {[llength $copies]} {
    return [nearest_copy $copies $place]
  }
  set original [original_register $name]
  foreach role {flop0 flop1} {
    if {![catch {pick_cluster $role [list $place]} cluster]} {
      set clone [use_spare $cluster $role [list D [[$original findITerm D] getNet]]]
      lappend ::clones [list $clone $original]
      puts "ECO2 clone: [$clone getName] copies [$original getName], whose sinks are at the limit"
      return [[$clone findITerm QN] getNet]
    }
  }
  utl::error FLW 213 "no spare flop is left for a copy of $name"
}
set beat_0 [payload_bit 0 $enable_place]
set beat_1 [payload_bit 1 $enable_place]
set target_1 [nearest_copy [register_copies parser/target_q\[1\] inverted 1] $enable_place]
set target_0 [nearest_copy [register_copies parser/target_q\[0\] inverted 1] $enable_place]
set decode_cluster [pick_cluster {nor nand} \
  [list [center [driver_of $target_1]] [center [driver_of $target_0]] $enable_place]]
set select_cluster [pick_cluster {inv mux oai} [list [center $flag_mux] $enable_place]]
foreach {label cluster} [list decode $decode_cluster enable $enable_cluster hold $hold_cluster select $select_cluster] {
  puts "ECO2 clusters: $label in $cluster at ([join [lmap value [cluster_place $cluster] {format %.1f [microns $value]}] {, }])"
}

# CONTROL DECODE
# control_we = cfg_write & target_q == 3, inverted for the enable logic.
set decode_place [cluster_place $decode_cluster]
set write [nearest_copy $write_copies $decode_place]
set target [new_net parser/eco2_control_target]
set write_n [new_net parser/eco2_control_write_n]
use_spare $decode_cluster nor [list A $target_1 B $target_0 Y $target]
use_spare $decode_cluster nand [list A $target B $write Y $write_n]

# ENABLE REGISTER
# The spare flops have no reset pin, so reset is taken in front of D:
# load = control_we & ~reset, hold = ~control_we & ~reset, and
# D = ~(load & ~payload | hold & ~enable), which is 1 in reset.
set reset_copies [buffer_tree [$block findNet reset]]
set flops [list [dict get $clusters $enable_cluster flop0] [dict get $clusters $enable_cluster flop1]]
set enable_n [lmap flop $flops {[$flop findITerm QN] getNet}]
set write_true [new_net parser/eco2_control_write]
set load [new_net parser/eco2_enable_load]
set hold [new_net parser/eco2_enable_hold]
set enable_d [list [new_net parser/eco2_enable_d\[0\]] [new_net parser/eco2_enable_d\[1\]]]
use_spare $enable_cluster inv [list A $write_n Y $write_true]
use_spare $enable_cluster nor [list A $write_n B [nearest_copy $reset_copies $enable_place] Y $load]
use_spare $hold_cluster nor [list A $write_true B [nearest_copy $reset_copies [cluster_place $hold_cluster]] Y $hold]
use_spare $enable_cluster aoi [list A1 $load A2 $beat_0 B1 $hold B2 [lindex $enable_n 0] Y [lindex $enable_d 0]]
use_spare $hold_cluster aoi [list A1 $load A2 $beat_1 B1 $hold B2 [lindex $enable_n 1] Y [lindex $enable_d 1]]
use_spare $enable_cluster flop0 [list D [lindex $enable_d 0]]
use_spare $enable_cluster flop1 [list D [lindex $enable_d 1]]

# KERNEL SELECT AND FLAG LOAD
# The pass whose flag loads is the inverse pass, inv_second_q, and its
# disable is inv_second_q ? ~enable[1] : ~enable[0]. The flag's load term
# becomes (eligible_s3_q & enabled) | ~context_load, in place of the NAND,
# whose output is left without a load.
set select_place [cluster_place $select_cluster]
set second [nearest_copy [register_copies core/sequencer/inv_second_q true 2] $select_place]
set first [new_net core/cost/eco2_inv_first]
set disabled [new_net core/cost/eco2_pass_disabled]
set flag_term [new_net core/cost/eco2_flag_term]
use_spare $select_cluster inv [list A $second Y $first]
use_spare $select_cluster mux [list A1 $second A2 [lindex $enable_n 1] B1 $first B2 [lindex $enable_n 0] Y $disabled]
use_spare $select_cluster oai [list A1 $stage3_inverted A2 $disabled B1 $context_load Y $flag_term]
set flag_pin [$flag_mux findITerm B]
$flag_pin disconnect
$flag_pin connect $flag_term

# REPEATERS
# A new load far from every start pin of its net, or from the driver of a
# new net, is reached through a spare buffer from the cluster nearest the
# middle of the span, so that no x1 gate drives a wire of that length alone.
set repeater_span [expr {80 * $dbu}]
set repeaters {}
foreach entry $used {
  lassign $entry inst pins
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    set to [center $inst]
    set from [center [driver_of $net]]
    if {[dict exists $start_pins [$net getName]]} {
      foreach name [dict get $start_pins [$net getName]] {
        set other [center [$block findInst [file dirname $name]]]
        if {[distance $other $to] < [distance $from $to]} {
          set from $other
        }
      }
    }
    if {[distance $from $to] <= $repeater_span} continue
    set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    if {![dict exists $repeaters [$net getName]]} {
      set cluster [pick_cluster buf [list $middle]]
      set far [new_net [$net getName]_eco2_far]
      use_spare $cluster buf [list A $net Y $far]
      dict set repeaters [$net getName] $far
      puts [format "ECO2 repeater: %s spans %.1f um, buffered in %s" [$net getName] [microns [distance $from $to]] $cluster]
    }
    $iterm disconnect
    $iterm connect [dict get $repeaters [$net getName]]
  }
}

# USED SPARE CELLS
set stream [open $eco_dir/reports/spares_used.txt w]
foreach entry $used {
  set inst [lindex $entry 0]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  lassign [center $inst] x y
  puts $stream [format "%s %s (%.1f, %.1f) %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [join $pins " "]]
}
close $stream
set stream [open $eco_dir/spares_used.txt w]
puts $stream [join [lsort [lmap entry $used {[lindex $entry 0] getName}]] "\n"]
close $stream

# TIMING ON PLACEMENT ESTIMATES
set ::clock_tree_built 1
read_constraints flow/lfnst_flow.sdc
estimate_parasitics -placement
set used_names [lmap entry $used {[lindex $entry 0] getName}]
set outputs [get_pins -of_objects [get_cells $used_names] -filter "direction == output"]
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -through $outputs -group_path_count 3 -fields {fanout cap slew} -digits 1
  report_checks -scenes $corner -path_delay min -through $outputs -group_path_count 3 -fields {fanout cap slew} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
if {$slew || $capacitance} {
  utl::error FLW 212 "the edit leaves $slew slew and $capacitance capacitance misses on placement estimates"
}

# CHANGED NETS
# A metal-only change keeps every cell, its master, place and orientation.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
  }
}
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr differ
  }
}
if {$differ || [dict size $start_cells] != [llength [$block getInsts]]} {
  utl::error FLW 209 "$differ cells differ from the start and [expr {[llength [$block getInsts]] - [dict size $start_cells]}] were added"
}
set stream [open $eco_dir/new_cells.txt w]
close $stream
set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join $changed "\n"]
close $stream
puts "ECO2 edit: [llength $used] spare cells used, [dict size $repeaters] repeaters, 0 cells added, resized, removed or moved, [llength $changed] nets changed"

write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def
write_verilog -remove_cells [physical_masters] $eco_dir/edit.v
puts "ECO2 edit: [expr {[clock seconds] - $stage_start}] s"
