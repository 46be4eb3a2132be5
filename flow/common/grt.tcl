# Global routing and repair

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set stage grt
file mkdir $::env(STAGE_DIR)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

file delete $::env(STAGE_DIR)/reports/grt_congestion.rpt
global_route -congestion_report_file $::env(STAGE_DIR)/reports/grt_congestion.rpt -allow_congestion -verbose

# Repair on the routes
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/common/constraints.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/reports/grt_congestion.rpt
file delete $::env(STAGE_DIR)/reports/grt_legality.rpt
set placement_fault [catch {check_placement -verbose -report_file_name $::env(STAGE_DIR)/reports/grt_legality.rpt}]

set parasitics global_routing
source $::env(FLOW_DIR)/common/timing.tcl
report_clock_skew > $::env(STAGE_DIR)/reports/grt_skew.rpt
source $::env(FLOW_DIR)/common/facts.tcl

write_db $::env(STAGE_DIR)/grt.odb
write_guides $::env(STAGE_DIR)/grt.guide
