# Bank partition for synthesis, placement and repair
# The scan enable and the BIST mode stay free, so that one closure serves every mode.
set timing_mode func
set port_drivers 1
set constraints_dir [file join [file dirname [info script]] slc_bank]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports.tcl
