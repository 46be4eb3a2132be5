# Bank power and drop under a simulated workload

set out $::env(OUT_DIR)

foreach lib [concat $::env(CELL_LIBS_TT) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BANK_DB)
read_spef $::env(BANK_SPEF)

# The bank's clock pin sees one core clock pulse in each shift frame, and the libraries count in ps.
create_clock -name shift_clk -period [expr {$::env(SHIFT_PERIOD_NS) * 1000}] [get_ports clk]
set_propagated_clock [all_clocks]

# Activity
read_vcd -nets -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
report_activity_annotation > $out/annotation.rpt
set file [open $out/clock.rpt w]
puts $file "clk [get_property [get_ports clk] activity]"
close $file

report_power -digits 3 > $out/power.rpt

# Macros at their idle figure
set macro_power {}
set file [open $::env(MACRO_POWER)]
while {[gets $file line] >= 0} {
  dict set macro_power [lindex $line 0] [lindex $line 1]
}
close $file

set block [ord::get_db_block]
set file [open $out/macros.rpt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_power $master]} {
    error "no idle power is given for macro $master ([$inst getName])"
  }
  set milliwatts [dict get $macro_power $master]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
  puts $file "[$inst getName] $master $milliwatts"
}
close $file

# The kit gives M8 and M9 no resistance, which stops the analysis, so we set the values of its
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Sources every micron along the supply pin shapes
set microns [$block getDbUnitsPerMicron]
foreach supply {VDD VSS} volts [list $::env(SUPPLY_VOLTS) 0.0] {
  set sources $out/sources_$supply.csv
  set file [open $sources w]
  set count 0
  foreach bterm [[$block findNet $supply] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(SUPPLY_PIN_LAYER)} {
          continue
        }
        set x0 [expr {double([$box xMin]) / $microns}]
        set y0 [expr {double([$box yMin]) / $microns}]
        set x1 [expr {double([$box xMax]) / $microns}]
        set y1 [expr {double([$box yMax]) / $microns}]
        if {$x1 - $x0 >= $y1 - $y0} {
          set y [expr {($y0 + $y1) / 2.0}]
          for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
            puts $file [format "%.3f, %.3f, 1.0, %s" $x $y $volts]
            incr count
          }
        } else {
          set x [expr {($x0 + $x1) / 2.0}]
          for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + 1.0}]} {
            puts $file [format "%.3f, %.3f, 1.0, %s" $x $y $volts]
            incr count
          }
        }
      }
    }
  }
  close $file
  if {$count == 0} {
    error "$supply has no pin shape on $::env(SUPPLY_PIN_LAYER)"
  }

  set_pdnsim_net_voltage -net $supply -voltage $volts
  analyze_power_grid -net $supply -vsrc $sources -voltage_file $out/drop_$supply.csv
}
