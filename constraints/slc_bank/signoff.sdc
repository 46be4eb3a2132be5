# Bank constraints in one sign-off mode
set timing_mode $::env(SIGNOFF_MODE)
set port_drivers 1
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/modes.tcl
source $constraints_dir/ports.tcl
