# Drivers and loads of the neighbouring tiles
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
proc port_budget {outside delay patterns} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay {*}$outside -max $delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Mesh and memory ports
# In shift the registers at these pins run on the top's phase.
if {$timing_mode eq "shift"} {
  set core_outside [at_mean_arrival shift_clk0]
} else {
  set core_outside [at_mean_arrival core_clk]
}
port_budget $core_outside 650 {mesh_*}
port_budget $core_outside 450 {mem_*}

# AHB-Lite and TAP ports
port_budget [at_mean_arrival fab_clk] 1000 {ahb_*}
port_budget [at_mean_arrival jtag_tck] [expr {0.4 * 20000}] {jtag_tms jtag_tdi jtag_tdo}

# Scan ports, against the forwarded scan clock where it runs
# The flow closes them within one core cycle with nothing outside, which is stricter than a 4 ns
# shift phase with 40% outside.
if {$timing_mode eq "shift"} {
  set scan_outside [at_mean_arrival scan_clk]
  set scan_delay [expr {0.4 * [dict get $periods scan_clk]}]
} elseif {$timing_mode eq "flow"} {
  set scan_outside $core_outside
  set scan_delay 0
} else {
  set scan_outside $core_outside
  set scan_delay [expr {0.4 * 1000}]
}
port_budget $scan_outside $scan_delay {scan_en scan_in* scan_out*}

# Shift checks in the flow
# The flow times one mode, so we add the two shift checks that bind harder than func.
# Shift hold at the scan outputs counts against the forwarded scan clock at its pin, which the
# clock generator's scan gate reaches late in the tree, so the outputs need that much delay. Without
# it slice-14 had -110 ps at SS.
# In shift the top's phase launches into bank 1 one core cycle before bank 1's phase captures, with
# the shift clocks' 120 ps of setup uncertainty in place of the core clock's 30 ps. Bank 1's clock
# pin takes that uncertainty. Without it slice-14 had -14.3 ps at SS from the fill buffer.
if {$timing_mode eq "flow"} {
  set_output_delay -clock scan_clk -min 0 -add_delay [get_ports scan_out*]
  set_clock_uncertainty -setup 120 [get_pins u_bank1/clk]
}

# Asynchronous resets, clocked for their maximum delay bound
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_input_delay 0 -clock jtag_tck [get_ports jtag_trst_n]
