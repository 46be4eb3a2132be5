# Timing of the finished layout at one more corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set stage final_[string tolower $::env(CORNER)]
file mkdir $::env(STAGE_DIR)/reports

read_spef $::env(STAGE_DIR)/final.spef
set parasitics extracted
source $::env(FLOW_DIR)/common/timing.tcl
report_clock_skew > $::env(STAGE_DIR)/reports/${stage}_skew.rpt
