# Timing reports

if {![info exists parasitics]} {
  set parasitics placement
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/common/constraints.tcl

set reports $::env(STAGE_DIR)/reports
report_checks -path_delay max -group_path_count 30 -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/${stage}_setup_ends.rpt
check_setup -verbose > $reports/${stage}_check_setup.rpt
report_wns > $reports/${stage}_summary.rpt
report_tns >> $reports/${stage}_summary.rpt
report_worst_slack -min >> $reports/${stage}_summary.rpt
report_design_area >> $reports/${stage}_summary.rpt
