# Hold buffers of a level by the class of path they serve
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] { read_lef $lef }
read_db $::env(FROM_DB)
set block [ord::get_db_block]
proc is_hold {inst} { return [string match hold* [$inst getName]] }
proc source_of {net} {
  # First driver that is not a hold buffer
  while 1 {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm; break } }
    if {$driver eq ""} { return [list none [$net getName]] }
    set inst [$driver getInst]
    if {![is_hold $inst]} { return [list pin [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]] }
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet]; break } }
  }
}
proc sinks_of {net} {
  set out {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]; set todo [lrange $todo 1 end]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend out [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_hold $inst]} {
        foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] } }
      } else {
        lappend out [list pin [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
      }
    }
  }
  return $out
}
# Chains, each headed by a hold buffer with a non-hold driver
set classes [dict create]
set heads 0
set count [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set in ""
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set in [$iterm getNet] } }
  set src [source_of $in]
  set out ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
  set sinks [sinks_of $out]
  # Class by the sinks served
  set path_class ""
  set source_name [lindex $src 1]
  set scan 0; set bank_loads 0; set functional 0; set outputs 0
  foreach s $sinks {
    lassign $s kind name pin master
    if {$kind eq "port"} { incr outputs; continue }
    if {[string match u_bank* $name] && ![string match *.* $name]} {
      if {[string match scan* $pin]} { incr scan } else { incr bank_loads }
      continue
    }
    if {$pin eq "SI"} { incr scan } else { incr functional }
  }
  if {[lindex $src 0] eq "port"} {
    if {[string match mesh_* $source_name]} { set path_class mesh_input } elseif {[string match scan* $source_name]} { set path_class scan_port } else { set path_class "input_[regsub {[\[_].*} $source_name {}]" }
  } elseif {[string match u_bank* $source_name] && ![string match *.* $source_name]} {
    set bank_pin [lindex $src 2]
    if {[string match scan* $bank_pin]} { set path_class bank_scan_out } else { set path_class from_bank }
  } elseif {$scan && !$functional && !$bank_loads && !$outputs} {
    set path_class scan_link
  } elseif {$outputs && !$functional && !$scan} {
    set path_class to_output
  } elseif {$bank_loads && !$functional} {
    set path_class to_bank
  } elseif {$scan && $functional} {
    set path_class mixed
  } else {
    set path_class functional
  }
  dict incr count $path_class
}
set out [open $::env(REPORT_FILE) w]
foreach k [lsort [dict keys $count]] { puts $out [format "%-16s %6d" $k [dict get $count $k]] }
close $out
