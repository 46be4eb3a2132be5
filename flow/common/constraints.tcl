# Constraints read again on the new wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds when
# it is read. Read before the parasitics, it picks a different register than the sign-off does, and
# slice-18 was off by 20 to 30 ps on the mesh inputs.
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
