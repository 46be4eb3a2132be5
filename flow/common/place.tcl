# Placement

source $::env(FLOW_DIR)/common/open.tcl
set stage place
file mkdir $::env(STAGE_DIR)/reports

# Spare cells
if {[info exists ::env(SPARE_PLAN)] && $::env(SPARE_PLAN) ne ""} {
  source $::env(SPARE_PLAN)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed 1

source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_placement -incremental -density $::env(PLACE_DENSITY) -random_seed 1

# Every port gets a buffer of its own so that the partition's ports see one known load and driver.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
file delete $::env(STAGE_DIR)/reports/place_legality.rpt
set placement_fault [catch {check_placement -verbose -report_file_name $::env(STAGE_DIR)/reports/place_legality.rpt}]

source $::env(FLOW_DIR)/common/timing.tcl

file delete $::env(STAGE_DIR)/reports/place_congestion.rpt
run_hook routability
source $::env(FLOW_DIR)/common/drop.tcl
source $::env(FLOW_DIR)/common/facts.tcl

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
