# Bank constraints for its timing views
# The top's clock tree drives the clock port, and a port driver would add its delay to every arc,
# so we write the views without drivers.
set timing_mode func
set port_drivers 0
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports.tcl
