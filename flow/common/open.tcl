# Views and design of one level, from the netlist or from a saved stage

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)
