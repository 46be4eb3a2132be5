# Fill, views and final timing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
set stage final
file mkdir $::env(STAGE_DIR)/reports

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/common/supply.tcl
file delete $::env(STAGE_DIR)/reports/final_legality.rpt
set placement_fault [catch {check_placement -verbose -report_file_name $::env(STAGE_DIR)/reports/final_legality.rpt}]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
write_sdc $::env(STAGE_DIR)/final.sdc

set spef_file $::env(STAGE_DIR)/final.spef
source $::env(FLOW_DIR)/common/extract.tcl
set parasitics extracted
source $::env(FLOW_DIR)/common/timing.tcl
report_clock_skew > $::env(STAGE_DIR)/reports/final_skew.rpt
source $::env(FLOW_DIR)/common/facts.tcl
