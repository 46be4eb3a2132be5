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

# Group scan enables
# The clock generator's scan enable register is u_clkgen/group_scan_en in synthesis, which keeps
# the generator's border, and u_clkgen.group_scan_en in the flat netlist.
set scan_enable_register [get_cells -quiet {u_clkgen/group_scan_en* u_clkgen.group_scan_en*}]
if {[llength $scan_enable_register] != 1} {
  error "the scan enable register matches [llength $scan_enable_register] cells, not one"
}
set scan_enable_pins [get_pins -hierarchical -quiet {*/SE u_bank*/scan_en}]
# The register reaches the scan enables of the flops, the clock gates and the banks with two cycles
# for setup, and keeps its hold check at the launch edge. The clock generator changes it only while
# every group's clock is stopped, with no pulse at the edge that changes it nor at the next one, as
# the clock generator's assertion scan_enable_stopped checks. The cycles are counted on the launching
# core_clk, since in shift the capturing clocks are the 4 ns phases.
set_multicycle_path 2 -setup -start -from $scan_enable_register -to $scan_enable_pins
set_multicycle_path 1 -hold -start -from $scan_enable_register -to $scan_enable_pins
