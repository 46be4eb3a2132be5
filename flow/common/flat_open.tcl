# Flat slice at one corner

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# Inputs
switch -exact -- $corner {
  ss { set cell_libs $::env(CELL_LIBS) }
  ff { set cell_libs $::env(CELL_LIBS_FF) }
  default { error "unknown corner '$corner' (ss or ff)" }
}
switch -exact -- $parasitics {
  extracted - estimated { set inputs {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SIGNOFF_SDC} }
  none { set inputs {TOP_NETLIST BANK_NETLIST SIGNOFF_SDC} }
  default { error "unknown parasitics '$parasitics' (extracted, estimated or none)" }
}
if {$::env(CLOCKS) ni {propagated ideal}} {
  error "unknown clocks '$::env(CLOCKS)' (propagated or ideal)"
}
set missing {}
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing "$name (not given)"
  } elseif {![file isfile $::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    lappend missing "$name ($::env($name))"
  }
}
# The macros have a typical view only, which serves at both corners. The constraints widen their
# derates.
set libs [concat $cell_libs $::env(MACRO_LIBS)]
if {![llength $cell_libs]} {
  lappend missing "cell libraries at $corner (none given)"
}
foreach lib $libs {
  if {![file readable $lib]} {
    lappend missing "library $lib"
  }
}
if {[llength $missing]} {
  error "missing or unreadable inputs: [join $missing {, }]"
}

# Netlists
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
with_output_to_variable link_messages { link_design slc_slice }
puts -nonewline $link_messages

# A bank netlist from another revision of the bank can lack a port that the top connects, and the
# linker only warns of it.
if {[regexp -line {^.*STA-0201.*$} $link_messages mismatch]} {
  error "the bank netlist does not fit the top's: $mismatch"
}

# Without LEF the linker leaves a cell that no library or module defines as an empty box. Only the
# kit's physical cells may stay so, because an empty bank would drop every path through it.
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    error "$bank is not defined by gates: the bank netlist does not define its module"
  }
  if {![llength [get_cells -quiet $bank/*]]} {
    error "$bank holds no cells"
  }
}
set empty_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ni {NULL {}}} continue
  set cell [get_property $instance ref_name]
  if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
    dict incr empty_boxes $cell
  }
}
if {[dict size $empty_boxes]} {
  error "cells without a timing view: $empty_boxes"
}

# Parasitics
# The bank's file is read once for each instance, into its place in the hierarchy.
if {$parasitics ne "none"} {
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(BANK_SPEF)
  }
}

# Constraints
# The port budgets count from the mean clock arrival at the registers only once clocks propagate.
set ::clock_tree_built $propagated
read_sdc $::env(SIGNOFF_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Parasitic annotation
# Unused ports and unconnected macro outputs have no parasitics. Beyond 2% of the drivers a file
# does not belong to its netlist, and those nets would be timed without wires.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report: $annotation"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output" *]]
if {$parasitics ne "none" && $unannotated + $partial > 0.02 * $drivers} {
  error "$unannotated of $drivers drivers have no parasitics and $partial have them in part: a SPEF does not match its netlist"
}
