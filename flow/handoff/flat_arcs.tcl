# Flat port arcs of the routed slice at one corner

foreach name {NETLIST SPEF BANK_LIB VIEWS_SDC FLAT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not given"
  }
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(BANK_LIB)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design slc_slice
read_spef $::env(SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Liberty has no multicycle path, and the models time scan_en's arcs in one core cycle where the
# constraints give it three (slice-39: 1,999.4 ps apart at every corner). We compare like with like
# and leave the model two cycles pessimistic, which the hand-off notes say.
if {![info exists scan_enable_readers]} {
  error "the constraints no longer name the registers behind scan_en"
}
unset_path_exceptions -setup -from [get_ports scan_en] -to $scan_enable_readers
unset_path_exceptions -hold -from [get_ports scan_en] -to $scan_enable_readers

# The model carries the derates of the constraints but no clock uncertainty, which integration
# sets for itself, so we drop the uncertainty here as well.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Ports under test
# One port at a time, each input with a clocked delay of 0 and the test slew, each output with a load
set slew $::env(INPUT_SLEW)
set load $::env(OUTPUT_LOAD)
set out [open $::env(FLAT_FILE) w]
puts $out [join {port check clock transition slew_ps load_ff flat_ps endpoint} \t]

proc worst_path {from_to transition port clock delay} {
  set paths [find_timing_paths -${transition}_$from_to [get_ports $port] -path_delay $delay \
               -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock ne "" && [get_name $end_clock] eq $clock} {
      return $path
    }
  }
  return ""
}

foreach arc $::env(ARCS) {
  lassign [split $arc :] port clock
  if {![llength [get_ports -quiet $port]]} {
    error "no port $port"
  }
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $port] direction]
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
      set_input_transition $slew [get_ports $port]
      # setup = arrival - (capture clock latency - library setup), read off the slack at one period
      set path [worst_path from $transition $port $clock max]
      set setup [expr {$path eq "" ? "none" : [format %.2f [expr {$period - [get_property $path slack]}]]}]
      set setup_end [expr {$path eq "" ? "-" : [get_full_name [get_property $path endpoint]]}]
      set path [worst_path from $transition $port $clock min]
      set hold [expr {$path eq "" ? "none" : [format %.2f [expr {-[get_property $path slack]}]]}]
      set hold_end [expr {$path eq "" ? "-" : [get_full_name [get_property $path endpoint]]}]
      unset_input_delay -clock $clock [get_ports $port]
      puts $out [join [list $port setup $clock $transition $slew 0 $setup $setup_end] \t]
      puts $out [join [list $port hold $clock $transition $slew 0 $hold $hold_end] \t]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
      set path [worst_path to $transition $port $clock max]
      set late [expr {$path eq "" ? "none" : [format %.2f [get_property $path arrival]]}]
      set path [worst_path to $transition $port $clock min]
      set early [expr {$path eq "" ? "none" : [format %.2f [get_property $path arrival]]}]
      unset_output_delay -clock $clock [get_ports $port]
      puts $out [join [list $port late $clock $transition 0 $load $late $port] \t]
      puts $out [join [list $port early $clock $transition 0 $load $early $port] \t]
    }
  }
}
close $out
