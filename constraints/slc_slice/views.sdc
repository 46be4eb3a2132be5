# Slice constraints for its timing views
# The views serve every mode, so they take the flow's constraints, in which test_mode, bist_mode and
# the scan enable stay free. Integration sets its own drivers and budgets at the ports, and a driver
# here would add its delay to every arc, so we write the views without drivers or budgets.
set timing_mode flow
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl
source $constraints_dir/exceptions.tcl
