# Views of the placed bank for the top: abstract LEF and a timing model at one corner a session

source $::env(FLOW_DIR)/common/open.tcl
estimate_parasitics -placement

# The bank is placed, not yet clocked or routed, so its views are estimates: the name says so.
set corner $::env(CORNER)
set views $::env(STAGE_DIR)/abstract
write_timing_model -library_name slc_bank_${corner}_placed_estimate -cell_name slc_bank $views/slc_bank_$corner.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/slc_bank.lef
}
