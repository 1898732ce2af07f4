# deliberate test bug: pin cand_data[0] of the LEF abstract moves 1.08 um east along the south edge
set top [expr {[info exists ::env(LFNST_TOP)] ? $::env(LFNST_TOP) : "lfnst"}]
set lef [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/flow/views"}]/$top.lef
set file [open $lef r]
set lines [split [read -nonewline $file] "\n"]
close $file

set inside 0
set moved 0
set index 0
foreach line $lines {
  if {[string trim $line] eq "PIN cand_data\[0\]"} {
    set inside 1
  } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set x0 [format %.3f [expr {$x0 + 1.08}]]
    set x1 [format %.3f [expr {$x1 + 1.08}]]
    lset lines $index "$head$x0 $y0 $x1 $y1$tail"
    set moved 1
    break
  }
  incr index
}
if {!$moved} {
  error "no shape of pin cand_data\[0\] in $lef"
}

set file [open $lef w]
puts $file [join $lines "\n"]
close $file
puts "cand_data\[0\] moved to x = $x0 um in $lef"
