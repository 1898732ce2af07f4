source tests/routed/routed.tcl
source flow/netlist.tcl
set equiv_report [expr {[info exists ::env(EQUIV_REPORT)] ? $::env(EQUIV_REPORT) : "build/signoff/lfnst/report.json"}]
set odb $routed_dir/final.odb
require_files "CLONE EQUIVALENCE" [list $odb $equiv_report]
read_db $odb
set clones [clone_copies]
puts "REGISTERS [llength $clones] clone copies"
if {![llength $clones]} {
  fail "no register named <register>_clone<n>, so the flow's cloning left nothing to check"
}

# SIGN-OFF REPORT
# It must come from a run of the equiv check on this very database.
package require json
set stream [open $equiv_report]
set report [json::json2dict [read $stream]]
close $stream
if {![dict exists $report checks equiv status]} {
  fail "$equiv_report has no equiv section"
  verdict "CLONE EQUIVALENCE"
}
set equiv [dict get $report checks equiv]
set status [dict get $equiv status]
if {$status ni {pass fail}} {
  fail "the equiv check in $equiv_report ended with $status"
  verdict "CLONE EQUIVALENCE"
}
set hash [lindex [exec sha256sum $odb] 0]
set made_on ""
dict for {input digest} [dict get $report inputs] {
  if {$digest eq $hash} {
    set made_on $input
  }
}
if {$made_on eq ""} {
  set odbs [lsearch -all -inline -glob [dict keys [dict get $report inputs]] *.odb]
  fail "$equiv_report was made on [join $odbs {, }], not on this $odb"
} else {
  pass "$equiv_report judged this database (as $made_on), equiv $status"
}

# POINTS NOT PROVED
# The notes name only the first few registers, so the run's own list is
# read where it exists.
set points [file join [file dirname $equiv_report] equiv points.txt]
set lonely {}
set untold 0
foreach note [dict get $equiv notes] {
  if {[regexp {^all points that are not proved: (.*)$} $note -> listed] && [file exists $listed]} {
    set points $listed
  }
  if {[regexp {^(\d+) registers of the final netlist have no partner: (.*)$} $note -> count names]} {
    regsub { and \d+ more$} $names "" names
    set lonely [split [string map {", " ,} $names] ,]
    set untold [expr {$count - [llength $lonely]}]
  }
}
set registers_failed 0
foreach item [dict get $equiv items] {
  if {[dict get $item name] eq "registers" && [dict get $item status] ne "pass"} {
    set registers_failed 1
  }
}
set differ {}
if {[file exists $points]} {
  set stream [open $points]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^only in the final netlist: (\S+)} $line -> name]} {
      lappend lonely $name
    } elseif {[regexp {^unmatched registers (\S+)} $line -> name]} {
      lappend differ [regsub {\$_.*$} $name ""]
    }
  }
  close $stream
  set untold 0
} elseif {$untold || $registers_failed} {
  fail "$points is missing, so the registers that equiv did not prove are not all known"
}

# CLONE COPIES
# A copy with no partner in the synthesized netlist, or one whose original's
# next state is not proved, is out of the equivalence result. The report
# writes names with dots for the hierarchy and no escapes.
set outside 0
foreach clone $clones {
  set name [string map {/ . \\ {}} [$clone getName]]
  set base [regsub {\$_.*$} [original_of $name] ""]
  if {$name in $lonely} {
    incr outside
    fail "$name has no partner in the equivalence result"
  } elseif {$base in $differ} {
    incr outside
    fail "$name copies $base, whose next state equiv did not prove"
  }
}
if {!$outside && !$untold && [llength $clones]} {
  pass "all [llength $clones] clone copies have a partner and a proved next state in equiv"
}

verdict "CLONE EQUIVALENCE"
