# Estimated SPEF of one placed level

source $::env(FLOW_DIR)/common/open.tcl

# Clock nets are estimated only where their clocks propagate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
