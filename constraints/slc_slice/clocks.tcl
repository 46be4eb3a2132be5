# Clocks at the pins
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set periods [dict create core_clk 1000 fab_clk 2000 jtag_tck 20000]

# Shift phases and the forwarded scan clock
if {$timing_mode eq "shift"} {
  set gate_outputs [list \
    {u_clkgen.u_top_gate.u_icg/GCLK u_clkgen.g_bank_gate[0].u_gate.u_icg/GCLK} \
    {u_clkgen.g_bank_gate[1].u_gate.u_icg/GCLK} \
    {u_clkgen.g_bank_gate[2].u_gate.u_icg/GCLK} \
    {u_clkgen.g_bank_gate[3].u_gate.u_icg/GCLK}]
  foreach phase {0 1 2 3} {
    set first [expr {2 * $phase + 1}]
    # In shift the generator opens this gate for one core pulse in four, in slot $phase,
    # so its output is a 4 ns clock that rises $phase ns after the frame starts.
    create_generated_clock -name shift_clk$phase -source [get_ports core_clk] \
      -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [get_pins [lindex $gate_outputs $phase]]
    dict set periods shift_clk$phase 4000
  }
  create_generated_clock -name scan_clk -source [get_ports core_clk] -edges {1 2 9} [get_ports scan_clk]
  dict set periods scan_clk 4000
} elseif {$timing_mode eq "flow"} {
  create_generated_clock -name scan_clk -source [get_ports core_clk] -divide_by 1 [get_ports scan_clk]
  dict set periods scan_clk 1000
}

# Uncertainty
dict for {clock period} $periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
}
set_clock_uncertainty -hold 10 [all_clocks]
