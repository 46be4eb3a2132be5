# Detailed routing on the global routes

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set stage route
file mkdir $::env(STAGE_DIR)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

detailed_route -output_drc $::env(STAGE_DIR)/reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_db $::env(STAGE_DIR)/route.odb
