# Clock tree and repair

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set stage cts
file mkdir $::env(STAGE_DIR)/reports

# Clock wires
# The kit's estimate for clock wires is M2-like, but the tree is routed on M5 and above where it can.
set_wire_rc -clock -layer M5

# Tree
# We bound the skew so that the tree builder does not trade it for data path slack. The partitions
# must stay within 80 ps, and the bound leaves room for routing.
# A level with a trunk of its own builds it in its flow folder and runs the tree builder below it.
set trunk_script [file join $::env(LEVEL_FLOW_DIR) cts_trunk.tcl]
if {[file exists $trunk_script]} {
  source $trunk_script
} else {
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only {*}$::env(CTS_OPTIONS)
}
set_propagated_clock [all_clocks]

# Hardened blocks against the level's own registers, where the level asks for it
set balance_script [file join $::env(LEVEL_FLOW_DIR) cts_balance.tcl]
if {[file exists $balance_script]} {
  source $balance_script
}

# Chains in the order of the tree's leaves, where the level asks for it
set scan_order_script [file join $::env(LEVEL_FLOW_DIR) cts_scan_order.tcl]
if {[file exists $scan_order_script]} {
  source $scan_order_script
}

# The port budgets follow the mean clock arrival, which is known only now, on these wires.
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/constraints.tcl
report_clock_skew > $::env(STAGE_DIR)/reports/cts_skew_before_repair.rpt

# Setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
file delete $::env(STAGE_DIR)/reports/cts_legality.rpt
set placement_fault [catch {check_placement -verbose -report_file_name $::env(STAGE_DIR)/reports/cts_legality.rpt}]

source $::env(FLOW_DIR)/common/timing.tcl
report_clock_skew > $::env(STAGE_DIR)/reports/cts_skew.rpt
source $::env(FLOW_DIR)/common/facts.tcl

write_db $::env(STAGE_DIR)/cts.odb
write_def $::env(STAGE_DIR)/cts.def
