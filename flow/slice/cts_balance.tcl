# Banks against the top's registers
# The tree builder balances each bank's clock pin, not the registers behind it, so the banks'
# registers came 20 to 45 ps before the top's (slice-22, slice-23) and the skew across the slice
# reached 105 ps. Pads ahead of each bank pin bring the bank's registers, taken at the pin's
# arrival plus the bank's own tree (CTS_BANK_TREE), to the top's mean less BANK_CLOCK_LEAD. The
# means are taken at SS on global routes, since the trunk's long wires are slower there than in
# the placement's estimate.
set block [ord::get_db_block]
set bank_tree $::env(CTS_BANK_TREE)
set bank_lead $::env(BANK_CLOCK_LEAD)
set pad_cell BUFx4_ASAP7_75t_L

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
    if {$target - $registers < 6.0} {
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
