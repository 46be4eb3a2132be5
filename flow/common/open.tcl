# Open one level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
# SS alone up to placement, then FF too so that hold is repaired where it binds
set two_corners [expr {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::env(CORNER)]}]
if {$two_corners} {
  define_corners ss ff
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::env(CELL_LIBS_FF) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_FF)] {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
  }
}

if {[info exists ::env(FROM_DB)]} {
  read_db $::env(FROM_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)

# Steps that only one tool has stand in its hooks
proc run_hook {name} {
  set hook [file join $::env(HOOKS_DIR) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
