# Bank constraints for synthesis, placement and repair
# The scan enable and bist_mode stay free so that one closure serves every mode.
set timing_mode func
set port_drivers 1
set constraints_dir [file join [file dirname [info script]] slc_bank]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports.tcl

# Scan enable
# We give the scan enable two cycles for setup and keep its hold check at the launch edge. The
# clock generator changes a group's scan enable only while that group's clock is stopped, with no
# pulse at the changing edge or the next one, and its assertion scan_enable_stopped checks this.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
