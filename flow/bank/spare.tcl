# Bank spare cells in the middle band

set die [[ord::get_db_block] getDieArea]
set band_bottom [$die yMin]
set band_top [$die yMax]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set band_top [expr {min($band_top, [$box yMin])}]
    }
  }
}
set core [[ord::get_db_block] getCoreArea]
set spare_region [lmap value [list [$core xMin] $band_bottom [$core xMax] $band_top] {ord::dbu_to_microns $value}]
set spare_rows 3
set spare_columns 6

source $::env(FLOW_DIR)/common/spare.tcl
