# Chain tails on registers with a reset

# Outside test mode scan_out follows each chain's last register, and one without a reset leaves the
# port unknown after reset. We end every chain on the reset register nearest its scan_out pin,
# taken from wherever it stood, so chains change length by one at most.
# A level names in SCAN_TAIL_EXCLUDE the reset registers that are still unknown for some cycles after
# the reset in a four-state netlist simulation, which therefore cannot end a chain.
proc reset_register {inst} {
  set name [$inst getName]
  foreach pattern $::env(SCAN_TAIL_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[string match {*$_SDFF*} $name] && ![string match -nocase *sync* $name]}]
}

proc term_location {term} {
  if {[string match *dbBTerm* $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
  } else {
    set box [[$term getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are flop lists from scan_in to scan_out, and targets are their scan_out terms.
proc end_chains_on_reset {chains targets} {
  set candidates {}
  foreach chain $chains {
    foreach flop $chain {
      if {[reset_register $flop]} {
        lappend candidates $flop
      }
    }
  }

  set used {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {[llength $chain] && [reset_register [lindex $chain end]] && [lindex $chain end] ni $used} {
      lappend used [lindex $chain end]
      continue
    }
    lassign [term_location [lindex $targets $index]] tx ty
    set best ""
    set best_distance -1
    foreach flop $candidates {
      if {$flop in $used} {
        continue
      }
      set box [$flop getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $tx) + abs(([$box yMin] + [$box yMax]) / 2 - $ty)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan chain $index: no register with a reset left for its tail"
    }
    lappend used $best
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set position [lsearch -exact [lindex $chains $other] $best]
      if {$position >= 0} {
        lset chains $other [lreplace [lindex $chains $other] $position $position]
        break
      }
    }
    lset chains $index [concat [lindex $chains $index] [list $best]]
    puts "scan chain $index ends on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its scan_out"
  }
  return $chains
}
