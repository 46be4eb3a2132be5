# Slice power grid

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um pitch with the supplies in turn along each row and column. The first
# column is at x = 30 um, so that each bank's middle (x = 125.0 and 435.0) lies 5 um from a column
# and so near M9 straps of both supplies. The drop analysis takes a bank's current along that
# middle line, and with columns of one supply its far supply's column stood 50 um away (VSS 22.2 mV,
# slice-18).
set bump_pitch 50.0
set bump_x 30.0
set bump_y 25.0
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps every 5.4 um for each supply in the spine
# The buffer regfiles' current reaches M8 through these. At 10.8 um the writeback regfiles dropped
# 16.9 mV on VDD (slice-18).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# M8 carries no signal, so we fill it with straps as wide (2.0 um) and as close (1.0 um) as the
# kit allows, VDD and VSS in turn. The drop analysis takes each bank's current at one node in its
# middle. With M8 straps only every 25 um that node dropped 106 mV on VSS, and with these 13 mV
# (power stage of slice-17, banks at 161 mW each, nothing else drawing).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.5

# Each bump column holds two M9 straps of each supply, 2 um wide, with VDD 7 um and VSS 2.5 um
# either side of the column's middle, all under the 16 um pad. The grid generator drops a strap that
# stands 4 um from another of its net, so the VSS pair is 5 um apart. Offsets count from the core's
# edge to a strap's middle. scripts/bump_sources.py puts the sign-off's feed points on these lanes.
foreach {lane first} {-7.0 POWER 2.5 GROUND} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.5 -pitch $bump_pitch -starts_with $first \
    -offset [expr {$bump_x + $lane - $core_x}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches for the kit's V6 spacing and the wide M8 to M9 vias
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks
# Dense M7 straps over the banks meet their M6 pins, and signals keep off M7 there. The kit allows
# M7 640 nm wide at most (M7.W.2), in odd multiples of 32 nm. Straps of 544 nm every 1.6 um give
# each supply 34% of the layer, as the 2.0 um straps every 5.4 um of slice-14 did (37%), which
# broke that rule 338 times.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {slc_bank} -halo {0} -grid_over_pg_pins
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.4
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# Buffer macros
# Their supply pins are on M4, crossed by M5 straps. The analysis takes a regfile's current in the
# middle of each M4 pin, and with a strap every 2.7 um the M4 pins and the V4 and V5 cuts on the
# way up to M6 held most of the drop, so the straps come every 0.96 um. They stay 120 nm wide so
# that the vias remain the two-cut arrays of the bank's grid, and at this offset no strap ends half
# over a pin.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells {fakeregfile.*} -halo {0.5}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.36 -pitch 0.96 -offset 0.84
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# Signals stay off M7 over the banks. With M2, M4 and M6 taken by the banks, a route there has no
# horizontal layer to come back to the spine on. The supply straps were drawn above.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "slc_bank"} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Bump feed points for the drop analysis
# Each is a square as wide as the pad, VDD where the column and row numbers add up to an even number.
set pad 16.0
set feeds(VDD) [open $::env(STAGE_DIR)/bumps_VDD.csv w]
set feeds(VSS) [open $::env(STAGE_DIR)/bumps_VSS.csv w]
for {set column 0} {$bump_x + $column * $bump_pitch + $pad / 2 < $::env(DIE_WIDTH)} {incr column} {
  for {set row 0} {$bump_y + $row * $bump_pitch + $pad / 2 < $::env(DIE_HEIGHT)} {incr row} {
    if {($column + $row) % 2 == 0} {
      set supply VDD
      set volts 0.63
    } else {
      set supply VSS
      set volts 0.0
    }
    puts $feeds($supply) "[expr {$bump_x + $column * $bump_pitch}], [expr {$bump_y + $row * $bump_pitch}], $pad, $volts"
  }
}
close $feeds(VDD)
close $feeds(VSS)

write_db $::env(STAGE_DIR)/power.odb
write_def $::env(STAGE_DIR)/power.def
