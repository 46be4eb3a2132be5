# Bank clock
if {$timing_mode eq "shift"} {
  set bank_clock shift_clk
  set bank_period 4000
} else {
  set bank_clock core_clk
  set bank_period 1000
}
create_clock -name $bank_clock -period $bank_period [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup [expr {0.03 * $bank_period}] [get_clocks $bank_clock]
set_clock_uncertainty -hold 10 [get_clocks $bank_clock]
