# Slice floorplan

source $::env(FLOW_DIR)/common/open.tcl

# The core stops one row and ten sites short of the die, so that no rail or strap but the M9
# ones reaches the edge as a supply pin.
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.27 [expr {$die_width - 0.54}] [expr {$die_height - 0.27}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Banks in reading order, 0 north-west to 3 south-east
# The east banks are mirrored about the vertical axis so that every bank's pins face the spine.
set banks [instances_of slc_bank]
if {[llength $banks] != 4} {
  error "slice floorplan expects 4 banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set channel [expr {$die_height - 2 * $bank_height}]
# The banks reach the die's north and south edges, beyond the last full row, so we place them
# directly. The north banks stand on a multiple of the M4 and M6 pitches so that their pins meet
# tracks.
set edge_margin 4.968
set x_west $edge_margin
set x_east [expr {$die_width - $edge_margin - $bank_width}]
set y_south 0.0
set y_north [expr {$bank_height + $channel}]
foreach bank $banks place [list [list $x_west $y_north R0] [list $x_east $y_north MY] \
                                [list $x_west $y_south R0] [list $x_east $y_south MY]] {
  lassign $place x y orientation
  set inst [$block findInst $bank]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
set spine_west [expr {$x_west + $bank_width}]
set spine_east $x_east
set spine_middle [expr {($spine_west + $spine_east) / 2.0}]

# Buffer macros
# Each buffer is a column of five in the spine, facing the logic across it. The fill buffer stands
# in the middle against the west banks and the writeback buffer at the south end against the east
# banks.
set halo $::env(MACRO_KEEPOUT)
set fill_macros {}
set writeback_macros {}
foreach name [instances_of fakeregfile_64x64] {
  if {[string match u_fill_buffer.* $name]} {
    lappend fill_macros $name
  } elseif {[string match u_writeback_buffer.* $name]} {
    lappend writeback_macros $name
  }
}
if {[llength $fill_macros] != 5 || [llength $writeback_macros] != 5} {
  error "slice floorplan expects five macros in each buffer"
}
lassign [size_of [lindex $fill_macros 0]] buffer_width buffer_height
set stack [expr {5 * $buffer_height + 4 * 2 * $halo}]
set fill_x [expr {$spine_west + $halo}]
set fill_y [expr {($die_height - $stack) / 2.0}]
set writeback_x [expr {$spine_east - $halo - $buffer_width}]
set writeback_y [expr {$halo + 5.0}]
foreach fill $fill_macros writeback $writeback_macros {
  place_macro -macro_name $fill -location [list $fill_x $fill_y] -orientation MY
  place_macro -macro_name $writeback -location [list $writeback_x $writeback_y] -orientation R0
  set fill_y [expr {$fill_y + $buffer_height + 2 * $halo}]
  set writeback_y [expr {$writeback_y + $buffer_height + 2 * $halo}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows stand in the spine, and in two short stretches of the west channel. The channels and the
# strips at the die's edges carry wires otherwise. With rows along them, repair put over a
# thousand buffers of the spine's nets into the channels and crowded their mouths. The west
# channel's pins (AHB, TAP, scan, resets) lie 260 um from the spine, and with no row on the way
# their first buffers stood in the spine and the wires from the pins reached 0.67 ns of slew
# (slice-14). A stretch at the channel's mouth takes the port buffers, and one half-way takes the
# repeaters.
set channel_low [expr {$bank_height + $halo}]
set channel_high [expr {$y_north - $halo}]
set channel_stretches [list \
  [list [expr {$x_west + $halo}] [expr {$x_west + $halo + 12.0}]] \
  [list [expr {$x_west + $bank_width / 2.0 - 6.0}] [expr {$x_west + $bank_width / 2.0 + 6.0}]]]
set channel_rows 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [lindex [$row getOrigin] 1]
  set row_top [expr {$y + [$site getHeight]}]
  odb::dbRow_destroy $row
  set stretches [list [list [expr {$spine_west + $halo}] [expr {$spine_east - $halo}]]]
  if {$y >= [ord::microns_to_dbu $channel_low] && $row_top <= [ord::microns_to_dbu $channel_high]} {
    set stretches [concat $stretches $channel_stretches]
  }
  set part 0
  foreach stretch $stretches {
    lassign $stretch from to
    set first [expr {int(ceil([ord::microns_to_dbu $from] / double($site_width)))}]
    set last [expr {int(floor([ord::microns_to_dbu $to] / double($site_width)))}]
    set row_name [expr {$part == 0 ? $name : "${name}_channel$part"}]
    odb::dbRow_create $block $row_name $site [expr {$first * $site_width}] $y $orientation HORIZONTAL \
      [expr {$last - $first}] $site_width
    if {$part > 0} {
      incr channel_rows
    }
    incr part
  }
}
puts "channel rows: $channel_rows"
if {$channel_rows == 0} {
  error "no row fits the west channel between [format %.3f $channel_low] and [format %.3f $channel_high] um"
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Only the clock generator is fenced, in the middle of the spine, so that its gates lie as far
# from the north banks' clock pins as from the south ones. The other units are placed by their
# nets. In bands along the spine (slice-9 to slice-13) every net between two units crossed the
# band edges, and detailed routing there left 98,951 violations. Clock and repair buffers join
# no group, so the fence lets other cells in.
set spine_box [list [expr {$spine_west + $halo}] [expr {$spine_east - $halo}]]
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [lindex $spine_box 0]] [ord::microns_to_dbu [expr {0.495 * $die_height}]] \
  [ord::microns_to_dbu [lindex $spine_box 1]] [ord::microns_to_dbu [expr {0.505 * $die_height}]]
set group [odb::dbGroup_create $region centre]
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [string match u_clkgen.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "region centre: $members cells"

# The registers that capture the mesh inputs stand in a band a quarter of the die south of the
# north pins. Their ports' budgets count from the mean clock arrival at the registers, with 5% of
# derate on a clock of some 850 ps. These registers reach the mean later at SS than at FF in
# proportion, so hold buffers for FF take the setup margin at SS. Next to the pins (slice-15)
# that left setup -33.9 ps with hold -10.6 ps, each corner timed alone. In the band the two misses
# come out even, at -21.6 ps and -18.2 ps (slice-17). Neither place closes both.
# The registers are found as the endpoints that the mesh inputs reach.
set capture_low 0.76
set capture_high 0.82
set capture_region [odb::dbRegion_create $block mesh_capture]
$capture_region setRegionType INCLUSIVE
odb::dbBox_create $capture_region \
  [ord::microns_to_dbu [lindex $spine_box 0]] [ord::microns_to_dbu [expr {$capture_low * $die_height}]] \
  [ord::microns_to_dbu [lindex $spine_box 1]] [ord::microns_to_dbu [expr {$capture_high * $die_height}]]
set capture_group [odb::dbGroup_create $capture_region mesh_capture]
set captured {}
set mesh_inputs [get_ports -filter "direction == input" {mesh_*}]
foreach pin [get_fanout -from $mesh_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $captured [$inst getName]]} {
    continue
  }
  dict set captured [$inst getName] 1
  $capture_group addInst $inst
}
puts "region mesh_capture: [dict size $captured] registers"
if {[dict size $captured] < 300} {
  error "the mesh inputs reach [dict size $captured] registers; the ingress captures over 300"
}

# Pins
# The mesh and core_clk go on the north edge of the spine and memory on the south edge. The rest
# go on the west edge at the mouth of the channel, each bus in its own stretch.
proc place_bus_pins {edge from to buses} {
  set count 0
  foreach patterns $buses {
    incr count [llength [get_ports $patterns]]
  }
  set pitch [expr {($to - $from) / double($count)}]
  set start $from
  foreach patterns $buses {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_name $port]
    }
    set end [expr {$start + [llength $names] * $pitch}]
    set names [lsort -dictionary $names]
    set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $start]-[format %.3f $end]
    set_io_pin_constraint -pin_names $names -group -order
    set start $end
  }
  return $count
}

set placed 0
incr placed [place_bus_pins top [expr {$spine_west + 2}] [expr {$spine_east - 2}] {
  {mesh_req_*} {core_clk} {mesh_up mesh_peer_up} {mesh_rsp_*}
}]
incr placed [place_bus_pins bottom [expr {$spine_west + 2}] [expr {$spine_east - 2}] {
  {mem_rd_*} {mem_fill_*} {mem_up mem_peer_up} {mem_ack_*} {mem_wr_*}
}]
set mouth_low [expr {$bank_height - 40}]
set mouth_high [expr {$y_north + 40}]
incr placed [place_bus_pins left $mouth_low $mouth_high {
  {ahb_*} {fab_clk fab_rst_n} {core_rst_n} {scan_*} {jtag_*}
}]
if {$placed != [llength [get_ports *]]} {
  error "pin stretches hold $placed of [llength [get_ports *]] ports"
}
place_pins -hor_layers {M4 M6} -ver_layers $::env(PIN_LAYERS) -min_distance 1 -min_distance_in_tracks

write_db $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
report_design_area
