# Views of the bank for the top: abstract LEF and a timing model at one corner a session

if {[string match *final.odb $::env(FROM_DB)]} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/open.tcl

# A routed bank is timed on its extracted wires; a placed one, with no tree yet, on estimates, and
# its library's name says so.
set corner $::env(CORNER)
if {[info exists ::clock_tree_built]} {
  read_spef $::env(STAGE_DIR)/final.spef
  set library slc_bank_$corner
} else {
  estimate_parasitics -placement
  set library slc_bank_${corner}_placed_estimate
}

set views $::env(STAGE_DIR)/abstract
write_timing_model -library_name $library -cell_name slc_bank $views/slc_bank_$corner.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/slc_bank.lef
}
