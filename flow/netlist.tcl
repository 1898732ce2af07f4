# Buffers and inverters are looked through when a register's sinks are
# counted, so that repair buffers do not hide a register's true fanout.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf loads of a net as {pin parity} pairs, where parity 1 means an odd
# number of inverters on the way. The repeaters passed are appended to the
# list named by repeaters_name.
proc leaf_loads {net repeaters_name {parity 0}} {
  upvar 1 $repeaters_name repeaters
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {[is_repeater $inst] && $output ne "" && [$output getNet] ne "NULL"} {
      lappend repeaters $inst
      set inverted [string match *INV* [[$inst getMaster] getName]]
      lappend leaves {*}[leaf_loads [$output getNet] repeaters [expr {$parity ^ $inverted}]]
    } else {
      lappend leaves [list $iterm $parity]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves [list $bterm $parity]
    }
  }
  return $leaves
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The reset synchronizer's two stages, found from the rst_n port: the first
# is the flop that rst_n reaches, the second the flop that the first feeds.
proc synchronizer_stages {} {
  set block [ord::get_db_block]
  set repeaters {}
  set first ""
  foreach leaf [leaf_loads [[$block findBTerm rst_n] getNet] repeaters] {
    set pin [lindex $leaf 0]
    if {[string match *dbITerm $pin] && [is_flop [$pin getInst]]} {
      set first [$pin getInst]
    }
  }
  if {$first eq ""} {
    utl::error FLW 30 "rst_n reaches no flop"
  }
  set second ""
  foreach leaf [leaf_loads [[$first findITerm QN] getNet] repeaters] {
    set pin [lindex $leaf 0]
    if {[string match *dbITerm $pin] && [is_flop [$pin getInst]] && [[$pin getMTerm] getName] eq "D"} {
      set second [$pin getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 31 "the synchronizer's first stage [$first getName] feeds no second stage"
  }
  return [list $first $second]
}

proc location_of {pin} {
  if {[string match *dbITerm $pin]} {
    lassign [[$pin getInst] getLocation] x y
  } else {
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}
