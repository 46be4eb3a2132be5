# Hold buffers off the port paths that are short of setup
# Repair cannot take a hold buffer out again, and the mesh inputs' capture registers came out of
# the tree stages with setup at SS short by up to 10 ps while their hold at FF kept 25 to 35 ps
# (slice-24). A hold buffer costs about 30 ps at SS and 15 ps at FF, so one comes off a path
# whose hold keeps that much plus a margin at both corners.
set trim_setup 8.0
set hold_cost {ss 33.0 ff 15.0}
set hold_margin 3.0

# Ports first, so that the trim and the windows below see their buffers
source [file join $::env(LEVEL_FLOW_DIR) eco_ports.tcl]

proc endpoint_slack {pin delay scene} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $scene] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Endpoints are taken by name first, because a removed buffer leaves the paths found before it stale.
set endpoints {}
foreach path [find_timing_paths -from [get_ports mesh_*] -path_delay max -scenes ss -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $trim_setup] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}

set trimmed {}
foreach name $endpoints {
  set endpoint [get_pins $name]
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -scenes ss] 0]
  set holds {}
  foreach {scene cost} $hold_cost {
    lappend holds [endpoint_slack $endpoint min $scene]
  }
  if {"" in $holds} {
    continue
  }
  lassign $holds hold_ss hold_ff
  if {$hold_ss < [dict get $hold_cost ss] + $hold_margin || $hold_ff < [dict get $hold_cost ff] + $hold_margin} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
      continue
    }
    set inst_name [get_full_name $inst]
    if {[string match hold* $inst_name] && $inst_name ni $trimmed} {
      lappend trimmed $inst_name
      remove_buffers [list $inst]
      break
    }
  }
}
puts "hold buffers trimmed from port paths short of setup: [llength $trimmed] of [llength $endpoints] paths"

source [file join $::env(LEVEL_FLOW_DIR) eco_window.tcl]
