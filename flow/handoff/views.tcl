# Hand-off views of one level at one corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out/spef $out/netlist $out/liberty $out/lef

# Parasitics
# The kit has one set of extraction rules with a single model, so every corner is extracted alike,
# and each level as its final timing was.
set spef $out/spef/${level}_$corner.spef
set spef_file $spef
source $::env(FLOW_DIR)/common/extract.tcl
set extract_log [file rootname $spef]_extract.log
if {[file exists $extract_log]} {
  file rename -force $extract_log $out/logs/[file tail $extract_log]
}

# Netlists with supplies, without fill, tap and decap cells
if {$::env(WRITE_NETLISTS)} {
  write_verilog -include_pwr_gnd $out/netlist/${level}_physical.v
  set physical_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
      dict set physical_cells $master 1
    }
  }
  write_verilog -remove_cells [dict keys $physical_cells] $out/netlist/$level.v
}

# Timing model and abstract of the slice
# The model is timed on the wires just extracted, with FLOW_SDC as open.tcl read it.
if {$level eq "slc_slice"} {
  write_timing_model -library_name slc_slice_$corner -cell_name slc_slice $out/liberty/slc_slice_$corner.lib
  if {$::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/lef/slc_slice.lef
  }
}
