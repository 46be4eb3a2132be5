# Constraints again, on the wires just estimated or read
# The port budgets count from the register nearest the mean clock arrival, which the SDC finds when
# it is read: read before the parasitics, it picks another register than the sign-off, which reads
# them first (slice-18: 20 to 30 ps on the mesh inputs).
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
