# Bank floorplan

source $::env(FLOW_DIR)/common/open.tcl

# The core stops one row and ten sites short of the die, so that no rail reaches the edge
# and the bank's only supply pins are the M6 straps.
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.27 [expr {$die_width - 0.54}] [expr {$die_height - 0.27}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macros by kind in name order, group-major for the data arrays
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc width_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

set word_macros  [instances_of fakeram_256x128]
set check_macros [instances_of fakeram_256x64]
set tag_macros   [instances_of fakeram7_64x256]
if {[llength $word_macros] != 16 || [llength $check_macros] != 4 || [llength $tag_macros] != 3} {
  error "bank floorplan expects 16 word, 4 check and 3 tag macros"
}

# Macro places snap to the sites in x. place_macro then moves each by up to half an M4 pitch in y
# to put its pins on tracks, so the rows keep that much room from the core's edge.
set x_grid 0.054
set y_grid 0.048
set core_bottom [expr {0.27 + $y_grid}]
set core_top [expr {$die_height - 0.27 - $y_grid}]
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Data rows
# Groups 0 and 1 go along the north edge and 2 and 3 along the south edge. Each pair faces its pin
# edges across one channel, with the left macro mirrored.
set edge_margin 1.08
set back_gap    1.08
set macro_width [width_of [lindex $word_macros 0]]
set channel [expr {($die_width - 2 * $edge_margin - 10 * $macro_width - 4 * $back_gap) / 5.0}]

foreach group {0 1 2 3} {
  set words [lrange $word_macros [expr {4 * $group}] [expr {4 * $group + 3}]]
  set pairs_$group [list [lrange $words 0 1] [lrange $words 2 3]]
}
set pairs_north [list {*}$pairs_0 [list [lindex $check_macros 0] [lindex $check_macros 1]] {*}$pairs_1]
set pairs_south [list {*}$pairs_2 [list [lindex $check_macros 2] [lindex $check_macros 3]] {*}$pairs_3]

set x $edge_margin
foreach north $pairs_north south $pairs_south {
  set x_left  [snap $x $x_grid]
  set x_right [snap [expr {$x + $macro_width + $channel}] $x_grid]
  lassign $north left right
  place_macro -macro_name $left  -location [list $x_left  [snap [expr {$core_top - [height_of $left]}] $y_grid]] -orientation MY
  place_macro -macro_name $right -location [list $x_right [snap [expr {$core_top - [height_of $right]}] $y_grid]] -orientation R0
  lassign $south left right
  place_macro -macro_name $left  -location [list $x_left  $core_bottom] -orientation R180
  place_macro -macro_name $right -location [list $x_right $core_bottom] -orientation MX
  set x [expr {$x + 2 * $macro_width + $channel + $back_gap}]
}

# Tag macros
# They stand in the middle band west of the datapath. The first two face a channel and the third
# faces the logic to its east.
set band_bottom [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $word_macros 8]] getBBox] yMax]]
set band_top    [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $word_macros 0]] getBBox] yMin]]
set tag_width  [width_of [lindex $tag_macros 0]]
set tag_height [height_of [lindex $tag_macros 0]]
set tag_y [snap [expr {($band_bottom + $band_top - $tag_height) / 2.0}] $y_grid]
set tag_x0 $edge_margin
set tag_x1 [expr {$tag_x0 + $tag_width + $channel}]
set tag_x2 [expr {$tag_x1 + $tag_width + $back_gap}]
place_macro -macro_name [lindex $tag_macros 0] -location [list [snap $tag_x0 $x_grid] $tag_y] -orientation MY
place_macro -macro_name [lindex $tag_macros 1] -location [list [snap $tag_x1 $x_grid] $tag_y] -orientation R0
place_macro -macro_name [lindex $tag_macros 2] -location [list [snap $tag_x2 $x_grid] $tag_y] -orientation MY

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs around the macros
set halo $::env(MACRO_KEEPOUT)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins on the spine edge, centred on the middle band
set bus_groups {
  {req_*}
  {rsp_*}
  {occ_* over_target* err_* walk_done}
  {clk rst_n scan_en scan_in* scan_out* bist_*}
  {pull_* line_* fill_done_*}
  {miss_*}
  {evict_* wb_ack_*}
}
# On two layers a pin every 0.08 um keeps each layer's pins at least two tracks apart.
set pin_pitch 0.08
set pin_count 0
foreach patterns $bus_groups {
  incr pin_count [llength [get_ports $patterns]]
}
if {$pin_count != [llength [get_ports *]]} {
  error "bus groups hold $pin_count of [llength [get_ports *]] ports"
}
set span [expr {$pin_count * $pin_pitch}]
set y_top [expr {($band_bottom + $band_top + $span) / 2.0}]
foreach patterns $bus_groups {
  set ports [get_ports $patterns]
  set y_bottom [expr {$y_top - [llength $ports] * $pin_pitch}]
  set names {}
  foreach port $ports {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $::env(PIN_EDGE):[format %.3f $y_bottom]-[format %.3f $y_top]
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -group -order
  set y_top $y_bottom
}
place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
report_design_area
