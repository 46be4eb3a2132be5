# Flat slice timing in one mode and corner

set started [clock milliseconds]
source [file join [file dirname [info script]] flat_open.tcl]

proc partition {pin} {
  if {[regexp {^(u_bank[0-9]+)/} [get_full_name $pin] -> bank]} {
    return $bank
  }
  return top
}

proc slack_text {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.1f $value]
}

# Whole design
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {abs($setup_slack) > 1e20 || abs($hold_slack) > 1e20} {
  error "no constrained path in mode $mode: the constraints did not apply"
}
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
with_output_to_variable worst_setup_path {
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
}
with_output_to_variable worst_hold_path {
  report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1
}
with_output_to_variable constraint_check { check_setup -verbose }

# Paths across the bank boundaries
# We take paths through the bank's data pins, inputs for top to bank and outputs for bank to top,
# and keep the worst whose ends lie in different partitions. The clock pin carries no data path.
set crossings {}
set crossing_paths {}
set cross_slack [dict create max "" min ""]
foreach bank $banks {
  set data_pins {}
  foreach pin [get_pins $bank/*] {
    if {![llength [get_property $pin clocks]]} {
      lappend data_pins $pin
    }
  }
  foreach direction {input output} {
    set pins [lmap pin $data_pins {
      if {[get_property $pin direction] ne $direction} continue
      set pin
    }]
    foreach check {max min} {
      set found ""
      if {[llength $pins]} {
        foreach end [find_timing_paths -through $pins -path_delay $check -group_path_count 20 \
                       -endpoint_path_count 1 -sort_by_slack] {
          set from [partition [get_property $end startpoint]]
          set to [partition [get_property $end endpoint]]
          if {$from ne $to} {
            set found [list [get_property $end slack] $from $to [get_property $end startpoint] [get_property $end endpoint]]
            break
          }
        }
      }
      lappend crossings [list $bank $direction $check {*}$found]
      if {$found ne ""} {
        set slack [lindex $found 0]
        set worst [dict get $cross_slack $check]
        if {$worst eq "" || $slack < $worst} {
          dict set cross_slack $check $slack
          dict set crossing_paths $check [list $pins [lindex $found 3] [lindex $found 4]]
        }
      }
    }
  }
}
foreach check {max min} {
  if {[dict get $cross_slack $check] eq ""} {
    error "no timed path crosses a bank boundary ($check): the banks are not connected to the top"
  }
  lassign [dict get $crossing_paths $check] pins from to
  with_output_to_variable text {
    report_checks -from $from -through $pins -to $to -path_delay $check \
      -group_path_count 1 -fields {slew capacitance fanout} -digits 1
  }
  dict set crossing_paths $check $text
}

# Report
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set failed [expr {$setup_slack < 0 || $hold_slack < 0}]
set verdict [expr {$failed ? "FAIL" : "pass"}]
set header "Flat timing of slc_slice, mode $mode, corner $corner"
set clock_text [expr {$propagated ? "propagated" : "ideal"}]
set lines [list $header [string repeat = [string length $header]] ""]
lappend lines "Top netlist      $::env(TOP_NETLIST)"
lappend lines "Bank netlist     $::env(BANK_NETLIST)"
if {$parasitics ne "none"} {
  lappend lines "Top parasitics   $::env(TOP_SPEF) ($parasitics)"
  lappend lines "Bank parasitics  $::env(BANK_SPEF) ($parasitics), read into [join $banks {, }]"
} else {
  lappend lines "Parasitics       none: pin loads only"
}
lappend lines "Constraints      $::env(SIGNOFF_SDC), SIGNOFF_MODE=$mode"
lappend lines "Clocks           $clock_text"
lappend lines "Drivers          $drivers output pins, $unannotated without parasitics, $partial in part"
lappend lines ""
lappend lines [format "%-30s %12s %14s" "Check" "Worst (ps)" "Total neg (ps)"]
lappend lines [format "%-30s %12s %14s" "setup, whole slice" [slack_text $setup_slack] [slack_text $setup_tns]]
lappend lines [format "%-30s %12s %14s" "hold, whole slice" [slack_text $hold_slack] [slack_text $hold_tns]]
lappend lines [format "%-30s %12s" "setup, across a bank boundary" [slack_text [dict get $cross_slack max]]]
lappend lines [format "%-30s %12s" "hold, across a bank boundary" [slack_text [dict get $cross_slack min]]]
lappend lines ""
lappend lines "Worst paths across each bank boundary"
lappend lines ""
lappend lines [format "%-8s %-16s %-6s %10s  %s" "Bank" "From - to" "Check" "Slack (ps)" "Startpoint - endpoint"]
foreach row $crossings {
  lassign $row bank direction check slack from to start end
  set check_name [expr {$check eq "max" ? "setup" : "hold"}]
  if {$slack eq ""} {
    set pins_text [expr {$direction eq "input" ? "in" : "out"}]
    lappend lines [format "%-8s %-16s %-6s %10s  %s" $bank "-" $check_name "-" "no timed path through its $pins_text pins"]
  } else {
    lappend lines [format "%-8s %-16s %-6s %10s  %s - %s" $bank "$from - $to" $check_name [slack_text $slack] \
      [get_full_name $start] [get_full_name $end]]
  }
}
lappend lines ""
lappend lines "Worst setup path across a bank boundary" "" [dict get $crossing_paths max]
lappend lines "Worst hold path across a bank boundary" "" [dict get $crossing_paths min]
lappend lines "Worst setup path" "" $worst_setup_path
lappend lines "Worst hold path" "" $worst_hold_path
lappend lines "Constraint check" "" $constraint_check
lappend lines [format "Run time %.1f s, result %s" $seconds $verdict]

set out [open $::env(REPORT_FILE) w]
puts $out [join $lines \n]
close $out

set summary [format "%-8s %-6s %10s %10s %12s %12s %11s %11s %8.1f  %s" $mode $corner \
  [slack_text $setup_slack] [slack_text $hold_slack] [slack_text $setup_tns] [slack_text $hold_tns] \
  [slack_text [dict get $cross_slack max]] [slack_text [dict get $cross_slack min]] $seconds $verdict]
set out [open $::env(SUMMARY_FILE) w]
puts $out $summary
close $out
puts $summary

if {$failed} {
  exit 1
}
