# Bad case for the floorplan check: the placed bank with its first data macro turned back to back
# with its partner, the last tag macro pushed onto its neighbour, a cell moved into a tag macro's
# keep-out and another cut from VDD

source $::env(FLOW_DIR)/common/open.tcl
set stage flipped
set block [ord::get_db_block]

set word_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend word_macros [$inst getName]
  }
}
set flipped [$block findInst [lindex [lsort -dictionary $word_macros] 0]]
set box [$flipped getBBox]
set x [$box xMin]
set y [$box yMin]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation $x $y
$flipped setPlacementStatus FIRM

set tag_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend tag_macros $inst
  }
}
set tag_box [[lindex $tag_macros 0] getBBox]
set pushed [lindex $tag_macros end]
lassign [$pushed getLocation] x y
$pushed setPlacementStatus PLACED
$pushed setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
$pushed setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$tag_box xMax] + 100}] [expr {[$tag_box yMin] + 270}]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

estimate_parasitics -placement
set placement_fault [catch {check_placement}]
set routable [check_routability -allow_congestion]
file mkdir $::env(STAGE_DIR)/reports
source $::env(FLOW_DIR)/common/drop.tcl
source $::env(FLOW_DIR)/common/facts.tcl
