# Mesh input windows, one endpoint at a time

# A mesh input path has only a few picoseconds between setup at SS and hold at FF, while a hold
# buffer moves it by about 30 ps at SS and 15 ps at FF, so the repairs above leave some bits short
# on one side. In slice-26 one bit had setup -6.1 ps with hold +11.3 ps, and another hold -2.3 ps
# with setup +42.9 ps. So we take finer steps. A path buffer moved to LVT takes about 8 ps off at SS,
# as can a gate one size up, and one more buffer at the register adds about 17 ps (LVT) or 25 ps
# (RVT). An endpoint keeps a step only if it raises the worse of its two slacks, each counted from
# what the sign-off read on slice-25 (setup 5 ps and hold 3 ps below the flow).
set ::window_setup_offset 5.0
set ::window_hold_offset 3.0
set window_reach 15.0
set window_hold_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc window_slacks {pin} {
  set setup [endpoint_slack $pin max ss]
  set hold [endpoint_slack $pin min ff]
  if {$setup eq "" || $hold eq ""} {
    return ""
  }
  return [list [expr {$setup - $::window_setup_offset}] [expr {$hold - $::window_hold_offset}]]
}

proc window_score {pin} {
  return [tcl::mathfunc::min {*}[window_slacks $pin]]
}

set names {}
foreach {delay scene offset} [list max ss $::window_setup_offset min ff $::window_hold_offset] {
  foreach path [find_timing_paths -from [get_ports mesh_*] -path_delay $delay -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max [expr {$offset + $window_reach}]] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
}
set names [lsort -unique $names]

set swapped 0
set added 0
set worst_before ""
set worst_after ""
set report [open $::env(STAGE_DIR)/reports/eco_window.rpt w]
puts $report "endpoint setup_before hold_before setup_after hold_after (ps, less the offsets)"
foreach name $names {
  set pin [get_pins $name]
  set slacks [window_slacks $pin]
  if {$slacks eq ""} {
    continue
  }
  lassign $slacks setup hold
  set score [expr {min($setup, $hold)}]
  if {$worst_before eq "" || $score < $worst_before} {
    set worst_before $score
  }

  if {$setup < $hold} {
    # Setup side, one LVT swap or upsize at a time
    set path [lindex [find_timing_paths -to $pin -path_delay max -scenes ss] 0]
    set cells {}
    foreach point [get_property $path points] {
      if {[catch {get_cells -of_objects [get_property $point pin]} inst] || $inst eq ""} {
        continue
      }
      set master [get_property $inst ref_name]
      if {$inst in $cells || [string match *DFF* $master] || [string match SDF* $master]} {
        continue
      }
      if {[string match BUF*_75t_R $master]} {
        lappend cells $inst [string map {_75t_R _75t_L} $master]
      }
      foreach {small large} {xp33_ xp5_ xp5_ x1_ x1_ x2_} {
        set stronger [string map [list $small $large] $master]
        if {$stronger ne $master && [llength [get_lib_cells -quiet */$stronger]]} {
          lappend cells $inst $stronger
          break
        }
      }
    }
    foreach {inst variant} $cells {
      set master [get_property $inst ref_name]
      replace_cell $inst $variant
      set new [window_score $pin]
      if {$new > $score + 0.5} {
        set score $new
        incr swapped
      } else {
        replace_cell $inst $master
      }
      lassign [window_slacks $pin] new_setup new_hold
      if {$new_setup >= $new_hold} {
        break
      }
    }
  } else {
    # Hold side, the register buffer that leaves the better window
    set best_cell ""
    foreach cell $window_hold_buffers {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name window_hold -net_name window_hold]
      set new [window_score $pin]
      remove_buffers [list $buffer]
      if {$new > $score + 0.5} {
        set score $new
        set best_cell $cell
      }
    }
    if {$best_cell ne ""} {
      insert_buffer -buffer_cell $best_cell -load_pins $pin -buffer_name window_hold -net_name window_hold
      incr added
    }
  }
  if {$worst_after eq "" || $score < $worst_after} {
    set worst_after $score
  }
  puts $report [format "%s %.1f %.1f %.1f %.1f" $name $setup $hold {*}[window_slacks $pin]]
}
close $report
puts [format "mesh input windows: %d endpoints, %d buffers to LVT, %d hold buffers added, worst %.1f -> %.1f ps" \
  [llength $names] $swapped $added $worst_before $worst_after]
