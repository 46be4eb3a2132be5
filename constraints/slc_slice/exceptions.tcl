# Asynchronous resets
# Each reset asserts at once and is released through a two-flop synchronizer in its own domain,
# so the pin gets a bound of one core period and no removal check.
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
# Fabric to core: the request through a two-flop synchronizer, with address, write flag and data
# held in a register that does not change while the request is high.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to $core_clocks
set_false_path -hold -from [get_clocks fab_clk] -to $core_clocks
# Core to fabric: acknowledge and core-ready through two-flop synchronizers, with the read data
# registered before the acknowledge rises and held until the next request.
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks fab_clk]
set_false_path -hold -from $core_clocks -to [get_clocks fab_clk]
# TAP to core: test_mode, bist_mode and bist_start, static levels through the mode synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_tck] -to $core_clocks
set_false_path -hold -from [get_clocks jtag_tck] -to $core_clocks
# Core to TAP: BIST done and fail flags, levels that are static while read, through the TAP's status
# synchronizer.
set_max_delay 1000 -ignore_clock_latency -from $core_clocks -to [get_clocks jtag_tck]
set_false_path -hold -from $core_clocks -to [get_clocks jtag_tck]

# Scan ports outside shift
if {$timing_mode in {func capture bist}} {
  # The tester drives and samples the chains only while shifting, and outside shift no register
  # takes its scan input.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
