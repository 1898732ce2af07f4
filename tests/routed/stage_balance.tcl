set corners ss
source flow/backend.tcl
source flow/checks.tcl
source tests/routed/routed.tcl
read_routed "STAGE BALANCE"

# STAGE REGISTERS
# A stage is one stage number in one module instance, with every bit,
# generate index and clone copy of its registers. The registers that only
# carry a sign, flag or offset along beside the arithmetic have short paths
# of their own, so a stage is judged by its worst path over all of its
# registers, and the figure of each register name is listed under it. The
# forward and inverse arrays, the quantizer and dequantizer, the distortion
# accumulator and the rate and cost unit are judged.
set judged {
  core/fwd_array*  {forward array}
  core/quant       {quantizer}
  core/inv_array   {inverse array}
  core/distortion  {distortion}
  core/cost        {rate and cost}
}
proc unit_of {module} {
  foreach {pattern unit} $::judged {
    if {[string match $pattern $module]} {
      return $unit
    }
  }
  return ""
}

set stages {}
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $name -> register]} continue
  set register [regsub {\$_.*$} [regsub -all {_clone\d+} $register ""] ""]
  if {![regexp {^(.*)/(?:[^/]*\.)?(\w+)_s(\d+)_q(?:\[\d+\])*$} $register -> module stem number]} continue
  set key [list $module $number]
  dict lappend stages $key $pin
  dict set stage_of $name $key
  dict set stem_of $name $stem
  lappend data_pins $pin
}
puts "STAGES [dict size $stages] stages, [llength $data_pins] D pins of registers named <name>_s<n>_q"
foreach {pattern unit} $judged {
  if {![llength [lsearch -all -glob [lmap key [dict keys $stages] {lindex $key 0}] $pattern]]} {
    fail "no stage register found in the $unit ($pattern)"
  }
}
if {![llength $data_pins]} {
  verdict "STAGE BALANCE"
}
set top [expr {[info exists ::env(LFNST_TOP)] ? $::env(LFNST_TOP) : "lfnst"}]
set others {}
foreach cell [all_registers -edge_triggered -cells] {
  set module [file dirname [get_full_name $cell]]
  if {[unit_of $module] eq ""} {
    dict set others [expr {$module eq "." ? $top : $module}] 1
  }
}
puts "NOTE registers of [join [lsort [dict keys $others]] {, }] hold no multiply, quantize or cost stage and are not judged"

# WORST PATH TO EACH D PIN
# Clock to D runs from the launch clock's arrival at the launching
# register's clock pin to the data arrival at D, both late at SS.
proc launch_clock_arrival {pin} {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock_pin [clock_pin_of $inst]
  if {$clock_pin eq ""} {
    return ""
  }
  return [get_property $clock_pin arrival_max_rise]
}

# The path ends are read out before any pin is queried, because a query
# can update the timing and free them.
set paths {}
foreach path_end [find_timing_paths -to $data_pins -path_delay max -group_path_count [llength $data_pins] -endpoint_path_count 1] {
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  lappend paths [list $start_pin [get_full_name $end_pin] [get_property [lindex $points end] arrival] [get_property $path_end slack] $end_pin]
}

set worst {}
set worst_stem {}
set timed {}
foreach path $paths {
  lassign $path start_pin end_name arrival slack end_pin
  if {![dict exists $stage_of $end_name]} continue
  set key [dict get $stage_of $end_name]
  set stem_key [list {*}$key [dict get $stem_of $end_name]]
  set launch [launch_clock_arrival $start_pin]
  if {$launch eq ""} {
    fail "the worst path to $end_name starts at [get_full_name $start_pin], which has no clock pin"
    continue
  }
  dict set timed $end_name 1
  set delay [expr {$arrival - $launch}]
  if {![dict exists $worst $key] || $delay > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $delay $slack [get_full_name $start_pin] $end_name $start_pin $end_pin]
  }
  if {![dict exists $worst_stem $stem_key] || $delay > [lindex [dict get $worst_stem $stem_key] 0]} {
    dict set worst_stem $stem_key [list $delay $slack]
  }
}

# A D pin whose value the timer simulates to a constant has no path.
proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# TABLE
# A stage fails under 60% or over 100% of the 1000 ps period.
set low 600.0
set high 1000.0
lassign [open_report stage_balance.rpt check-stage-balance] report report_path
proc table_line {line} {
  puts $line
  puts $::report $line
}
table_line [format "%-50s %9s %10s %8s  %s" stage endpoints "clock to D" slack verdict]
set judged_count 0
set worst_paths {}
set failed 0
set constant 0
foreach key [lsort -dictionary [dict keys $stages]] {
  lassign $key module number
  set label "$module s$number"
  set pins [dict get $stages $key]
  set unit [unit_of $module]
  set counts {}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict incr counts [dict get $stem_of $name]
    if {![dict exists $timed $name] && $unit ne ""} {
      if {[is_constant $pin]} {
        incr constant
      } else {
        fail "$name has no timed path"
      }
    }
  }
  if {![dict exists $worst $key]} {
    table_line [format "%-50s %9d %10s %8s  %s" $label [llength $pins] - - [expr {$unit eq "" ? "not judged" : "FAIL"}]]
    if {$unit ne ""} {
      fail "$label has no timed path to its D pins"
    }
    continue
  }
  lassign [dict get $worst $key] delay slack start end start_pin end_pin
  if {$unit eq ""} {
    set result "not judged"
  } elseif {$delay < $low || $delay > $high} {
    set result FAIL
  } else {
    set result pass
  }
  table_line [format "%-50s %9d %10.1f %8.1f  %s" $label [llength $pins] $delay $slack $result]
  foreach stem [lsort [dict keys $counts]] {
    set line [format "  %-48s %9d" "${stem}_s${number}_q" [dict get $counts $stem]]
    if {[dict exists $worst_stem [list $module $number $stem]]} {
      append line [format " %10.1f %8.1f" {*}[dict get $worst_stem [list $module $number $stem]]]
    }
    table_line $line
  }
  if {$unit eq ""} continue
  lappend worst_paths $label $delay $start $end $start_pin $end_pin
  incr judged_count
  if {$result eq "FAIL"} {
    incr failed
    fail [format "%s at %.1f ps is outside %.0f to %.0f ps, worst path %s to %s" $label $delay $low $high $start $end]
  }
}
# WORST PATHS
# The worst path of each judged stage, in full, after the table.
puts $report "\nWorst path of each judged stage, late at SS, from the launching register to D"
foreach {label delay start end start_pin end_pin} $worst_paths {
  puts $report [format "\n%s: clock to D %.1f ps, %s to %s" $label $delay $start $end]
  puts "WORST $label [format %.1f $delay] ps from $start"
}
close $report
foreach {label delay start end start_pin end_pin} $worst_paths {
  set stream [open $report_path a]
  puts $stream "\n==== $label"
  close $stream
  sta::redirect_file_append_begin $report_path
  report_checks -from $start_pin -to $end_pin -path_delay max -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
puts "REPORT $report_path"

if {$constant} {
  puts "NOTE $constant D pins of stage registers hold a constant and have no path"
}
if {$judged_count && !$failed} {
  pass "all $judged_count stages of the arrays, quantizer, distortion and cost lie within [expr {int($low)}] to [expr {int($high)}] ps"
}

verdict "STAGE BALANCE"
