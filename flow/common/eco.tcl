# Timing ECO on the routed design

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set stage eco
file mkdir $::env(STAGE_DIR)/reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Extraction fills the first corner alone, so both corners read its file.
set spef_file $::env(STAGE_DIR)/eco_before.spef
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
set before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# Only the cells that the repair adds or resizes may move. They are kept by name, since a level's
# own step may remove some.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set trim_script [file join $::env(LEVEL_FLOW_DIR) eco_trim.tcl]
if {[file exists $trim_script]} {
  source $trim_script
}
detailed_placement
global_route -end_incremental
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

detailed_route -output_drc $::env(STAGE_DIR)/reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $::env(STAGE_DIR)/eco.odb

set spef_file $::env(STAGE_DIR)/eco_after.spef
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/common/constraints.tcl
set out [open $::env(STAGE_DIR)/reports/eco_summary.rpt w]
puts $out [format "setup WNS %.1f -> %.1f ps" [lindex $before 0] [sta::worst_slack -max]]
puts $out [format "hold WNS %.1f -> %.1f ps" [lindex $before 1] [sta::worst_slack -min]]
close $out
