# Slice power grid: rails and M5-M6 straps in the spine, M7 straps down to the banks' M6 pins,
# M8 and M9 straps under the bumps

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um pitch, in columns and rows of one supply each, VDD first.
set bump_pitch 50.0

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# M8 carries no signal, so it is filled with straps as wide (2.0 um) and as close (1.0 um) as
# the kit allows, VDD and VSS in turn. The drop analysis takes each bank's current at one node in
# its middle, and with M8 straps only every 25 um that node dropped 106 mV on VSS; with these,
# 13 mV (power stage of slice-17, banks at 161 mW each, nothing else drawing).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# Each bump column is three M9 straps of its supply under the 16 um pads, 6 um apart, where one
# 1.6 um strap was: each bump then reaches three times as many M8 straps (VSS at the bank's node
# 10.6 mV). Straps 3 um apart were dropped by the grid generator, so only these three are asked
# for. scripts/bump_sources.py puts the sign-off's feed points on the same lanes.
foreach lane {-6 0 6} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch [expr {2 * $bump_pitch}] \
    -spacing [expr {$bump_pitch - 2.0}] -offset [expr {$bump_pitch / 2 + $lane - 1.0}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches the kit's rules need: V6 spacing between M6 and M7, and the wide M8 to M9 vias.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks: dense M7 straps over them meet their M6 pins. Signals do not use M7 there (see below).
# The kit allows M7 640 nm wide at most (M7.W.2), in odd multiples of 32 nm: straps of 544 nm
# every 1.6 um give each supply 34% of the layer, as the 2.0 um straps every 5.4 um of slice-14
# did (37%), which broke that rule 338 times.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {slc_bank} -halo {0} -grid_over_pg_pins
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.4
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# Buffer macros: supply pins on M4, crossed by M5 straps.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells {fakeregfile.*} -halo {0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# Signals stay off M7 over the banks. With M2, M4 and M6 taken by the banks, a route there has no
# horizontal layer to come back to the spine on; the supply straps were drawn above.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_bank"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Bump feed points for the drop analysis, a square as wide as the pad at each bump
set pad 16.0
foreach supply {VDD VSS} volts {0.63 0.0} first {0 1} {
  set feeds [open $::env(STAGE_DIR)/bumps_$supply.csv w]
  for {set column $first} {($column + 0.5) * $bump_pitch < $::env(DIE_WIDTH)} {incr column 2} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $::env(DIE_HEIGHT)} {incr row} {
      puts $feeds "[expr {($column + 0.5) * $bump_pitch}], [expr {($row + 0.5) * $bump_pitch}], $pad, $volts"
    }
  }
  close $feeds
}

write_db $::env(STAGE_DIR)/power.odb
write_def $::env(STAGE_DIR)/power.def
