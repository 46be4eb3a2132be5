# Clock arrival and skew of the flat slice

set started [clock milliseconds]
source [file join [file dirname [info script]] flat_open.tcl]
if {!$propagated} {
  error "clock skew needs propagated clocks"
}

# Skew limits (ps)
set partition_limit 80
set slice_limit 100

# Clocks by mode, with the partitions that each must reach
switch -exact -- $mode {
  func {
    set reach [dict create core_clk {top u_bank0 u_bank1 u_bank2 u_bank3}]
  }
  shift {
    set reach [dict create shift_clk0 {top u_bank0} shift_clk1 u_bank1 shift_clk2 u_bank2 shift_clk3 u_bank3]
  }
  default {
    error "clock skew is checked in func and shift, not in '$mode'"
  }
}

proc partition {name} {
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# Arrival of one clock edge at a clock pin
# We take the midpoint of early and late so that the derates cancel, and return nothing where case
# analysis stops the clock. At most one of the pin's transitions may come from the edge, since a
# clock that reaches it both ways has passed a non-unate cell and has no single arrival.
proc edge_arrival {pin clock_name edge} {
  with_output_to_variable text { report_arrival $pin }
  set head "($clock_name $edge) "
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string first $head $line] != 0} continue
    if {[scan [string range $line [string length $head] end] "r %s f %s" rise fall] != 2} {
      error "cannot read the arrival at [get_full_name $pin]: $line"
    }
    set times {}
    foreach value [list $rise $fall] {
      if {[scan $value "%f:%f" early late] == 2} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    if {[llength $times] > 1} {
      error "$clock_name reaches [get_full_name $pin] with both transitions from its $edge edge"
    }
    return [lindex $times 0]
  }
  return ""
}

# Arrivals
# Registers go by the source edge that triggers them, so a falling-edge flop counts from the
# clock's fall. Latency is the arrival less the ideal edge.
set registers {}
set macros {}
set unreached {}
set arrival_lines {}
dict for {clock_name partitions} $reach {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    error "the constraints define no clock $clock_name in mode $mode"
  }
  set sinks {}
  foreach {edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      lappend sinks [list $pin $edge [edge_arrival $pin $clock_name $edge]]
    }
  }
  lassign [$clock waveform] rise fall
  set edge_time [dict create ^ [sta::time_sta_ui $rise] v [sta::time_sta_ui $fall]]
  foreach sink $sinks {
    lassign $sink pin edge arrival
    set name [get_full_name $pin]
    if {$arrival eq ""} {
      dict incr unreached [list $clock_name [partition $name]]
      lappend arrival_lines [format "%-12s %-8s %-9s %9s  %s" $clock_name [partition $name] stopped - $name]
      continue
    }
    set instance [get_cells -of_objects $pin]
    set latency [expr {$arrival - [dict get $edge_time $edge]}]
    set kind register
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      set kind macro
      dict lappend macros $clock_name [list [partition $name] [get_full_name $instance] $latency]
    } else {
      dict lappend registers [list $clock_name [partition $name]] $latency
    }
    lappend arrival_lines [format "%-12s %-8s %-9s %9.1f  %s" $clock_name [partition $name] $kind $latency $name]
  }
}

# Skew
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

set failures {}
set table {}
set means {}
set summary {}
dict for {clock_name partitions} $reach {
  set reached {}
  foreach key [dict keys $registers] {
    lassign $key name part
    if {$name eq $clock_name} {
      lappend reached $part
    }
  }
  set all {}
  set worst_partition ""
  set worst_skew -1
  set failed_before [llength $failures]
  foreach part $reached {
    if {$part ni $partitions} {
      lappend failures "$clock_name reaches registers of $part, which run on another clock in $mode"
    }
  }
  foreach part [lsort -unique [concat $partitions $reached]] {
    if {[dict exists $unreached [list $clock_name $part]]} {
      lappend failures "[dict get $unreached [list $clock_name $part]] registers of $part get no arrival of $clock_name"
    }
    if {$part ni $reached} {
      lappend failures "$clock_name reaches no register of $part"
      lappend table [format "%-12s %-8s %7s %9s %9s %9s %9s %7d  %s" $clock_name $part 0 - - - - $partition_limit FAIL]
      continue
    }
    set values [dict get $registers [list $clock_name $part]]
    lassign [spread $values] count low high mean skew
    dict set means $clock_name $part $mean
    set result pass
    if {$skew > $partition_limit} {
      set result FAIL
      lappend failures [format "%s skew in %s is %.1f ps, over %d ps" $clock_name $part $skew $partition_limit]
    }
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_partition $part
    }
    lappend table [format "%-12s %-8s %7d %9.1f %9.1f %9.1f %9.1f %7d  %s" $clock_name $part $count $low $high $mean $skew $partition_limit $result]
    lappend all {*}$values
  }
  if {![llength $all]} {
    dict set summary $clock_name [list 0 - - - FAIL]
    continue
  }
  lassign [spread $all] count low high mean skew
  set result pass
  if {$skew > $slice_limit} {
    set result FAIL
    lappend failures [format "%s skew across the slice is %.1f ps, over %d ps" $clock_name $skew $slice_limit]
  }
  lappend table [format "%-12s %-8s %7d %9.1f %9.1f %9.1f %9.1f %7d  %s" $clock_name slice $count $low $high $mean $skew $slice_limit $result]
  set clock_result [expr {[llength $failures] > $failed_before ? "FAIL" : "pass"}]
  dict set summary $clock_name [list $count [format %.1f $worst_skew] $worst_partition [format %.1f $skew] $clock_result]
}

# Macros against the mean of their partition's registers
set macro_table {}
set macro_range {}
dict for {clock_name rows} $macros {
  foreach row [lsort -index 1 $rows] {
    lassign $row part instance latency
    if {![dict exists $means $clock_name $part]} {
      lappend failures "$instance on $clock_name has no registers in $part to compare with"
      continue
    }
    set offset [expr {$latency - [dict get $means $clock_name $part]}]
    lappend macro_table [format "%-12s %-8s %9.1f %9.1f  %s" $clock_name $part $latency $offset $instance]
    dict lappend macro_range "$clock_name $part" $offset
  }
}

# Report
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
set header "Clock skew of slc_slice, mode $mode, corner $corner"
set lines [list $header [string repeat = [string length $header]] ""]
lappend lines "Top netlist      $::env(TOP_NETLIST)"
lappend lines "Bank netlist     $::env(BANK_NETLIST)"
if {$parasitics ne "none"} {
  lappend lines "Parasitics       $::env(TOP_SPEF), $::env(BANK_SPEF) ($parasitics)"
} else {
  lappend lines "Parasitics       none: pin loads only"
}
lappend lines "Constraints      $::env(SIGNOFF_SDC), SIGNOFF_MODE=$mode"
lappend lines "Drivers          $drivers output pins, $unannotated without parasitics, $partial in part"
lappend lines "Latency          clock arrival at the register's clock pin less the ideal edge, midway between early and late"
lappend lines ""
set columns [format "%-12s %-8s %7s %9s %9s %9s %9s %7s  %s" Clock Partition Sinks "Min (ps)" "Max (ps)" "Mean (ps)" "Skew (ps)" Limit Result]
lappend lines $columns {*}$table ""
lappend lines "SRAM macros against the mean latency of their partition's registers" ""
set macro_columns [format "%-12s %-8s %7s %9s %9s" Clock Partition Macros "Min (ps)" "Max (ps)"]
lappend lines $macro_columns
foreach key [lsort [dict keys $macro_range]] {
  set offsets [dict get $macro_range $key]
  lappend lines [format "%-12s %-8s %7d %+9.1f %+9.1f" {*}$key [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
set printed $lines
lappend lines "" [format "%-12s %-8s %9s %9s  %s" Clock Partition "Latency" "Offset" Macro] {*}$macro_table
lappend lines "" "Failures" ""
if {[llength $failures]} {
  lappend lines {*}$failures
} else {
  lappend lines none
}
lappend lines "" [format "Run time %.1f s, result %s" $seconds $verdict]

set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out
set out [open $::env(ARRIVALS_FILE) w]
puts $out [format "%-12s %-8s %-9s %9s  %s" Clock Partition Kind "Latency" Pin]
puts $out [join $arrival_lines \n]
close $out
set out [open $::env(SUMMARY_FILE) w]
dict for {clock_name values} $summary {
  lassign $values count worst_skew worst_partition slice_skew result
  puts $out [format "%-8s %-6s %-12s %7s %10s %-8s %10s %8.1f  %s" $mode $corner $clock_name $count \
    $worst_skew $worst_partition $slice_skew $seconds $result]
}
close $out

puts [join $printed \n]
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
