# Bank power grid

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/supply.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# We put M5 straps every 1.8 um because the rails under the densest cells carry the drop. With the
# spare cells in it was 1.2% at 5.4 um and 0.32% at 2.7 um, against the bank's 0.3% limit. The
# straps are 0.216 um wide because the current of a dense cluster runs along them to the M6
# straps. At 0.12 um the repaired RTL placed with 0.33% on VDD and 0.35% on VSS.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply pins are M4 rails, so M5 straps cross them at a finer pitch. The grid's halo
# stays inside the rows' keep-out so that the core straps still reach the last rail before a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} -halo {0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Pads on macro pins
# A via that lands on a macro's M4 pin gets an M4 pad as tall as the pin, 96 nm, an even multiple
# of M4's width that M4.W.3 forbids. Inside the bank the macro's pin hides it, but the slice's GDS
# holds the bank without the macros' layouts. We give those vias a pad as tall as their cuts, which
# the pin encloses, as the core grid's stacks have.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set block [ord::get_db_block]
set trimmed {}
foreach via [$block getVias] {
  set pad {}
  set cuts {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set pad $box
    } elseif {[$box getTechLayer] eq $v4} {
      lappend cuts $box
    }
  }
  if {$pad eq {} || $cuts eq {} || [$pad getDY] <= [$m4 getWidth]} {
    continue
  }
  set low [lindex [lsort -integer [lmap cut $cuts {$cut yMin}]] 0]
  set high [lindex [lsort -integer [lmap cut $cuts {$cut yMax}]] end]
  set trim [odb::dbVia_create $block "[$via getName]_pin"]
  foreach box [$via getBoxes] {
    if {$box eq $pad} {
      odb::dbBox_create $trim $m4 [$pad xMin] $low [$pad xMax] $high
    } else {
      odb::dbBox_create $trim [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set trimmed [$via getName] $trim
}
set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set name [[$sbox getBlockVia] getName]
      if {![dict exists $trimmed $name]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      odb::dbSBox_create $swire [dict get $trimmed $name] $x $y [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr replaced
    }
  }
}
puts "pads on macro pins: $replaced vias of [dict size $trimmed] kinds trimmed to their cuts' height"

write_db $::env(STAGE_DIR)/power.odb
write_def $::env(STAGE_DIR)/power.def
