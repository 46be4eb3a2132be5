# Asynchronous resets
# Each reset asserts at once and is released through a two-flop synchronizer in its own domain,
# so we bound the pin by one core period and drop the removal check.
set reset_ports [get_ports {core_rst_n fab_rst_n jtag_trst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Clock domain crossings
# The core side runs on the top's phase in shift.
if {$timing_mode eq "shift"} {
  set core_clocks [get_clocks {core_clk shift_clk0}]
} else {
  set core_clocks [get_clocks core_clk]
}
# Fabric to core
# The request crosses through a two-flop synchronizer. Address, write flag and data sit in a
# register that does not change while the request is high.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to $core_clocks
set_false_path -hold -from [get_clocks fab_clk] -to $core_clocks
# Core to fabric
# Acknowledge and core-ready cross through two-flop synchronizers. The read data is registered
# before the acknowledge rises and held until the next request.
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks fab_clk]
set_false_path -hold -from $core_clocks -to [get_clocks fab_clk]
# TAP to core
# test_mode, bist_mode and bist_start are static levels that cross through the mode synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_tck] -to $core_clocks
set_false_path -hold -from [get_clocks jtag_tck] -to $core_clocks
# Core to TAP
# The BIST done and fail flags are static while read and cross through the TAP's status synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks jtag_tck]
set_false_path -hold -from $core_clocks -to [get_clocks jtag_tck]

# Scan ports outside shift
if {$timing_mode in {func capture bist}} {
  # The tester drives and samples the chains only while shifting, and outside shift no register
  # takes its scan input.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# Scan enable pin
# The clock generator reads scan_en only at the end of slot 3, three core cycles after the scan_clk
# pulse that ends slot 0, and the tester changes it up to 40% of the shift period after that pulse.
# We give the path three core cycles of setup and keep its hold check at the launch edge. The
# generator's assertions scan_clock_in_slot_0 and scan_enable_read_at_frame_end check the slots:
# the second compares the generator's next state for both values of scan_en in every other slot.
set scan_enable_readers [get_cells -quiet {
  u_clkgen/state* u_clkgen/group_scan_en* u_clkgen/frame_scan_en* u_clkgen/top_enable*
  u_clkgen/bank_enable* u_clkgen/scan_clk_enable*
  u_clkgen.state* u_clkgen.group_scan_en* u_clkgen.frame_scan_en* u_clkgen.top_enable*
  u_clkgen.bank_enable* u_clkgen.scan_clk_enable*
}]
if {[llength $scan_enable_readers] < 9} {
  error "the clock generator's registers behind scan_en match [llength $scan_enable_readers] cells, expected at least nine"
}
set_multicycle_path 3 -setup -from [get_ports scan_en] -to $scan_enable_readers
set_multicycle_path 2 -hold -from [get_ports scan_en] -to $scan_enable_readers

# Group scan enables
# The clock generator's scan enable register is u_clkgen/group_scan_en in synthesis, which keeps
# the generator's border, and u_clkgen.group_scan_en in the flat netlist.
set scan_enable_register [get_cells -quiet {u_clkgen/group_scan_en* u_clkgen.group_scan_en*}]
if {[llength $scan_enable_register] != 1} {
  error "the scan enable register matches [llength $scan_enable_register] cells, not one"
}
set scan_enable_pins [get_pins -hierarchical -quiet {*/SE u_bank*/scan_en}]
# We give the register two cycles of setup to the scan enables of the flops, the clock gates and the
# banks, and keep its hold check at the launch edge. The clock generator changes it only while every
# group's clock is stopped, with no pulse at the changing edge or the next one, and its assertion
# scan_enable_stopped checks this. The cycles count on the launching core_clk, because in shift the
# capturing clocks are the 4 ns phases.
set_multicycle_path 2 -setup -start -from $scan_enable_register -to $scan_enable_pins
set_multicycle_path 1 -hold -start -from $scan_enable_register -to $scan_enable_pins
