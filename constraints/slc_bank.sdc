# Bank partition for synthesis, placement and repair
# The scan enable and the BIST mode stay free, so that one closure serves every mode.
set timing_mode func
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports.tcl
