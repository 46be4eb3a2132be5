# Static drop at SS

# The kit gives M8 and M9 no resistance, which stops the analysis, so we set the values of its
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set total_power [lindex [sta::design_power] 3]

proc worst_drop {stage label} {
  set result {}
  foreach supply {VDD VSS} volts {0.63 0.0} {
    set_pdnsim_net_voltage -net $supply -voltage $volts
    if {[file exists $::env(STAGE_DIR)/bumps_$supply.csv]} {
      set sources [list -vsrc $::env(STAGE_DIR)/bumps_$supply.csv]
    } else {
      set sources [list -source_type STRAPS]
    }
    set voltages $::env(STAGE_DIR)/reports/${stage}_${label}_$supply.csv
    if {[catch {analyze_power_grid -net $supply {*}$sources -voltage_file $voltages}]} {
      dict set result $supply null
      continue
    }

    # The worst pin is the one farthest from the supply's own level.
    set worst 0.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
      if {$drop > $worst} {
        set worst $drop
      }
    }
    close $file
    dict set result $supply [format %.2f [expr {100.0 * $worst / 0.63}]]
  }
  return $result
}

set drop_pct [worst_drop $stage drop]

# A hardened block then draws the power of its own placement. The analysis takes it at a single
# node of each supply, which overstates the drop near that node, so this figure is kept apart.
set drop_with_blocks_pct {}
if {$::env(BLOCK_FACTS) ne ""} {
  set facts [open $::env(BLOCK_FACTS)]
  regexp {"power_w": ([0-9.eE+-]+)} [read $facts] -> block_power
  close $facts
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BLOCK_NAME)} {
      set_pdnsim_inst_power -inst [$inst getName] -power $block_power
    }
  }
  set drop_with_blocks_pct [worst_drop $stage drop_with_blocks]
}
