# Bad case for the floorplan check: the placed bank timed under constraints that name a port
# that does not exist and leave an output unconstrained

source $::env(FLOW_DIR)/common/open.tcl
set stage constraints
estimate_parasitics -placement
set placement_fault [catch {check_placement}]
set routable [check_routability -allow_congestion]
file mkdir $::env(STAGE_DIR)/reports
source $::env(FLOW_DIR)/common/drop.tcl
source $::env(FLOW_DIR)/common/facts.tcl
