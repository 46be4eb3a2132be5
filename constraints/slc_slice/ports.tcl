# Drivers and loads of the neighbouring tiles
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
proc port_budget {clock delay patterns} {
  set outside [at_mean_arrival $clock]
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
  set port_clock shift_clk0
} else {
  set port_clock core_clk
}
port_budget $port_clock 650 {mesh_*}
port_budget $port_clock 450 {mem_*}

# AHB-Lite and TAP ports
port_budget fab_clk 1000 {ahb_*}
port_budget jtag_tck [expr {0.4 * 20000}] {jtag_tms jtag_tdi jtag_tdo}

# Scan ports, against the forwarded scan clock where it runs
if {$timing_mode in {shift flow}} {
  set scan_clock scan_clk
} else {
  set scan_clock core_clk
}
port_budget $scan_clock [expr {0.4 * [dict get $periods $scan_clock]}] {scan_en scan_in* scan_out*}

# Asynchronous resets, bounded from the pin by a maximum delay
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_input_delay 0 -clock jtag_tck [get_ports jtag_trst_n]
