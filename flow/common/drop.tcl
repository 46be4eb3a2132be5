# Static drop on each supply at SS, from the placed cells' power

# The kit gives M8 and M9 no resistance, which stops the analysis: these are its extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set drop_pct {}
foreach supply {VDD VSS} volts {0.63 0.0} {
  set_pdnsim_net_voltage -net $supply -voltage $volts
  set sources {}
  if {[file exists $::env(STAGE_DIR)/bumps_$supply.csv]} {
    set sources [list -vsrc $::env(STAGE_DIR)/bumps_$supply.csv]
  } else {
    set sources [list -source_type STRAPS]
  }
  set voltages $::env(STAGE_DIR)/reports/${stage}_drop_$supply.csv
  if {[catch {analyze_power_grid -net $supply {*}$sources -voltage_file $voltages}]} {
    dict set drop_pct $supply null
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
  dict set drop_pct $supply [format %.2f [expr {100.0 * $worst / 0.63}]]
}
