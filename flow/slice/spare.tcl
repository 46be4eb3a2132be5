# Top spare cells down the spine

set west_edge 0
set east_edge [[[ord::get_db_block] getDieArea] xMax]
set middle [expr {$east_edge / 2}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "slc_bank"} {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
}
set core [[ord::get_db_block] getCoreArea]
set spare_region [lmap value [list $west_edge [$core yMin] $east_edge [$core yMax]] {ord::dbu_to_microns $value}]
set spare_rows 13
set spare_columns 3

source $::env(FLOW_DIR)/common/spare.tcl
