# Flat SDC of the slice in one mode

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

file mkdir $::env(HANDOFF_DIR)/sdc
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_DIR)/sdc/slc_slice_$::env(SIGNOFF_MODE).sdc
