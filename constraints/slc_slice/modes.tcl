# Case analysis by mode
# Synthesis stores each register's value uncomplemented, so where a register's only output is QN
# we put the constant there inverted.
proc register_case {value register} {
  set output [get_pins -quiet $register/Q]
  if {[llength $output]} {
    set_case_analysis $value $output
  } else {
    set_case_analysis [expr {1 - $value}] [get_pins $register/QN]
  }
}

# Mode registers and scan clock enable
set test_mode_register {u_mode_sync.stage2[0]*}
set bist_mode_register {u_mode_sync.stage2[1]*}
set scan_clock_enable {u_clkgen.scan_clk_enable*}
# The group scan enable drives the scan enables of the top's flops. It sits under u_clkgen/ in
# synthesis, which keeps the generator's border. It is 0 whenever test mode is off, and in capture
# the clocks pulse only in the frames where it is 0.
set group_scan_enable [get_cells -quiet {u_clkgen/group_scan_en* u_clkgen.group_scan_en*}]
if {[llength $group_scan_enable] != 1} {
  error "the group scan enable register matches [llength $group_scan_enable] cells, not one"
}
set group_scan_enable [get_full_name $group_scan_enable]

switch -exact -- $timing_mode {
  func {
    # Functional mode runs without test or BIST, with the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    register_case 0 $test_mode_register
    register_case 0 $bist_mode_register
    # Outside shift the generator holds the scan clock's gate shut, so scan_clk stays low.
    register_case 0 $scan_clock_enable
    register_case 0 $group_scan_enable
  }
  shift {
    # Test mode excludes BIST. The scan enable stays free, so that its path to the clock
    # generator is timed against scan_clk.
    register_case 1 $test_mode_register
    register_case 0 $bist_mode_register
  }
  capture {
    # Capture pulses come with the scan enable low, in test mode.
    set_case_analysis 0 [get_ports scan_en]
    register_case 1 $test_mode_register
    register_case 0 $bist_mode_register
    # Scan clock gate shut
    register_case 0 $scan_clock_enable
    register_case 0 $group_scan_enable
  }
  bist {
    # bist_mode excludes test mode, and the scan enable acts only in test mode.
    register_case 1 $bist_mode_register
    register_case 0 $test_mode_register
    set_case_analysis 0 [get_ports scan_en]
    # Scan clock gate shut
    register_case 0 $scan_clock_enable
    register_case 0 $group_scan_enable
  }
  default {
    error "unknown timing mode '$timing_mode' (func, shift, capture or bist)"
  }
}
