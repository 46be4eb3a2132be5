# Slice constraints for synthesis, placement and repair
# test_mode, bist_mode and the scan enable stay free so that one closure serves every mode.
set timing_mode flow
set constraints_dir [file join [file dirname [info script]] slc_slice]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/ports.tcl
source $constraints_dir/exceptions.tcl
