# Banks against the top's registers
# The tree builder balances each bank's clock pin, not the registers behind it, so the banks'
# registers came 20 to 45 ps before the top's (slice-22, slice-23) and the skew across the slice
# reached 105 ps. Pads ahead of each bank pin bring the bank's registers, taken at the pin's
# arrival plus the bank's own mean latency at SS (written with its views), to the top's mean less
# BANK_CLOCK_LEAD. The means are taken at SS on global routes, because the trunk's long wires are
# slower there than in the placement's estimate. A fixed latency of 261 ps, right for bank-16,
# left bank-17's registers 25 ps late (slice-27).
set block [ord::get_db_block]
set tree_file [open $::env(BLOCK_TREE)]
set bank_tree [string trim [read $tree_file]]
close $tree_file
if {![string is double -strict $bank_tree]} {
  error "bank clock balance: no latency in $::env(BLOCK_TREE)"
}
set bank_lead $::env(BANK_CLOCK_LEAD)
set pad_cell BUFx4_ASAP7_75t_L
# A pad ahead of a bank pin adds 31 to 42 ps at SS (slice-32), so a bank takes a pad only when it
# stands more than half a pad before its target. With a pad at 6 ps short, the banks' registers
# landed 4 to 15 ps after the top's mean instead of 10 ps before it, and the slice's mean, on which
# flat timing counts the port budgets, moved with them: a mesh input missed setup by 1.2 ps timed
# flat at SS, and a mesh output kept 2.6 ps of hold at FF (slice-32).
set pad_half_step 16.0

proc mid_arrival {pin} {
  with_output_to_variable text { report_arrival -scene ss $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Every eighth register of the top on core_clk
set top_pins {}
set index 0
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_bank* $name] || [string match u_clkgen.* $name] || [string match spare_* $name]} {
    continue
  }
  if {[incr index] % 8 == 0} {
    lappend top_pins $pin
  }
}

proc top_mean {} {
  set sum 0.0
  set count 0
  foreach pin $::top_pins {
    set arrival [mid_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count < 100} {
    error "bank clock balance: only $count of the top's registers have a core_clk arrival"
  }
  return [expr {$sum / $count}]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set pads 0
global_route -allow_congestion

# The top's gate beside the bank gates
# The tree builder sometimes hangs the top's gate two buffers down the chain that delays the
# generator's ungated registers. In slice-26 that put 85 ps more on every register of the top and
# left windows of 5 ps on mesh inputs. We move the gate beside the bank gates, and the chain then
# loses buffers until the ungated registers stand within a buffer of the top's mean again.
proc chain_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [mid_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set top_gate [[$block findInst u_clkgen.u_top_gate.u_icg] findITerm CLK]
set gate_net [[[$block findInst {u_clkgen.g_bank_gate[0].u_gate.u_icg}] findITerm CLK] getNet]
set chain_net [$top_gate getNet]
if {$chain_net ne $gate_net} {
  global_route -start_incremental
  $top_gate disconnect
  $top_gate connect $gate_net
  global_route -end_incremental
  set registers [chain_registers $chain_net]
  foreach iterm [$chain_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set chain_head [$iterm getInst]
    }
  }
  set removed 0
  while {1} {
    estimate_parasitics -global_routing
    set offset [expr {[mean_arrival $registers] - [top_mean]}]
    puts [format "top gate beside the bank gates: %d ungated registers %.1f ps after the top's mean, %d chain buffers removed" \
      [llength $registers] $offset $removed]
    if {$offset < 20.0} {
      break
    }
    set loads [[$chain_head findITerm Y] getNet]
    set loads [$loads getITerms]
    set next ""
    foreach iterm $loads {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {[llength $loads] != 2 || $next eq "" || ![string match BUF* [[$next getMaster] getName]]} {
      break
    }
    global_route -start_incremental
    remove_buffers [list [get_cells [$next getName]]]
    global_route -end_incremental
    incr removed
  }
}
# Early leaves of the top
# The tree builder hangs a few small clusters high in the tree. In slice-31 a leaf of four bits of the
# register block's read data sat nine buffers down a branch that reaches the other leaves in seven,
# and sixteen such registers took the clock 49 ps before the top's mean at SS, which alone set the
# top's skew (83.9 ps against 80). Each leaf driver of the top's registers is sampled at one of its
# registers, and a leaf more than TOP_LEAF_EARLY before the mean gets a pad ahead of its driver.
proc top_leaf_drivers {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_bank* $name] || [string match u_clkgen.* $name] || [string match spare_* $name]} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      error "leaf balance: no instance for $name"
    }
    set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $leaves [[$iterm getInst] getName]]} {
        dict set leaves [[$iterm getInst] getName] $pin
      }
    }
  }
  return $leaves
}

set leaf_early $::env(TOP_LEAF_EARLY)
set leaf_pads 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  set mean [top_mean]
  set early {}
  set first ""
  set last ""
  dict for {driver pin} [top_leaf_drivers] {
    if {[string match u_clkgen.* $driver]} {
      continue
    }
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
    if {$last eq "" || $arrival > $last} {
      set last $arrival
    }
    if {$arrival < $mean - $leaf_early} {
      lappend early $driver $arrival
    }
  }
  puts [format "leaf balance, round %d: leaves from %.1f to %.1f ps, the top's mean %.1f ps, %d leaves more than %.1f ps before it" \
    $round $first $last $mean [expr {[llength $early] / 2}] $leaf_early]
  if {![llength $early]} {
    break
  }
  global_route -start_incremental
  foreach {driver arrival} $early {
    set inst [$block findInst $driver]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      error "leaf balance: no clock input on $driver"
    }
    set load [get_pins $driver/[[$input getMTerm] getName]]
    puts [format "leaf balance: %s (%s) at %.1f ps, pad %d" $driver [[$inst getMaster] getName] $arrival $leaf_pads]
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $load] -load_pins [list $load] \
      -buffer_name top_leaf_pad_$leaf_pads -net_name top_leaf_pad_net_$leaf_pads
    incr leaf_pads
  }
  detailed_placement
  global_route -end_incremental
}
puts "leaf balance: $leaf_pads pads"

for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -global_routing
  set target [expr {[top_mean] - $bank_lead}]
  set late {}
  foreach bank $banks {
    set pin [get_pins $bank/clk]
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} {
      error "bank clock balance: no core_clk arrival at $bank/clk"
    }
    set registers [expr {$arrival + $bank_tree}]
    puts [format "bank clock balance, round %d: %s registers at %.1f ps, the top's mean less %.1f at %.1f ps" \
      $round $bank $registers $bank_lead $target]
    if {$target - $registers < $pad_half_step} {
      continue
    }
    if {![llength $late]} {
      global_route -start_incremental
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $pad_cell -net $net -load_pins [list $pin] \
      -buffer_name bank_clock_pad_$pads -net_name bank_clock_pad_net_$pads
    lappend late $bank
    incr pads
  }
  if {![llength $late]} {
    break
  }
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -placement
puts "bank clock balance: $pads pads"
