# Placed design facts for the floorplan check

set block [ord::get_db_block]
proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}
proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set out [open $::env(STAGE_DIR)/reports/${stage}_facts.json w]
puts $out "\{"
puts $out "  \"level\": [quoted $::env(LEVEL)],"
puts $out "  \"stage\": [quoted $stage],"
puts $out "  \"die\": [box [$block getDieArea]],"
puts $out "  \"core\": [box [$block getCoreArea]],"
puts $out "  \"signal_layers\": [quoted $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)],"

# Cell area, macros and the cells that stand inside a macro's keep-out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells [$inst getBBox]
  }
}
puts $out "  \"cell_area\": [format %.1f $cell_area],"
puts $out "  \"macro_area\": [format %.1f $macro_area],"
puts $out "  \"cell_count\": [llength $cells],"

set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
puts $out "  \"macro_keepout\": $::env(MACRO_KEEPOUT),"
puts $out "  \"macros\": \["
set separator ""
foreach inst $macros {
  set bbox [$inst getBBox]
  set x0 [expr {[$bbox xMin] - $keepout}]
  set y0 [expr {[$bbox yMin] - $keepout}]
  set x1 [expr {[$bbox xMax] + $keepout}]
  set y1 [expr {[$bbox yMax] + $keepout}]
  set inside 0
  foreach cell $cells {
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr inside
    }
  }
  puts -nonewline $out "$separator    \{\"name\": [quoted [$inst getName]], \"master\": [quoted [[$inst getMaster] getName]],\
    \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]],\
    \"box\": [box $bbox], \"cells_in_keepout\": $inside\}"
  set separator ",\n"
}
puts $out "\n  \],"

# Port layers and places, supplies apart
puts $out "  \"ports\": \["
set separator ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts -nonewline $out "$separator    \{\"name\": [quoted [$bterm getName]], \"signal\": [quoted [$bterm getSigType]],\
        \"layer\": [quoted [[$shape getTechLayer] getName]], \"box\": [box $shape]\}"
      set separator ",\n"
    }
  }
}
puts $out "\n  \],"

# Layers that the supply wires use
set supply_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} {
          dict set supply_layers [$layer getName] 1
        }
      }
    }
  }
}
puts $out "  \"supply_layers\": \[[join [lmap layer [dict keys $supply_layers] {quoted $layer}] {, }]\],"

# Unconnected supply pins
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $out "  \"unconnected_supply_pins\": [llength $unconnected],"
puts $out "  \"unconnected_supply_examples\": \[[join [lmap name [lrange $unconnected 0 9] {quoted $name}] {, }]\],"
foreach supply {VDD VSS} {
  set grid_fault [catch {check_power_grid -net $supply -error_file $::env(STAGE_DIR)/reports/${stage}_grid_$supply.rpt} message]
  puts $out "  \"grid_fault_$supply\": [quoted [expr {$grid_fault ? $message : ""}]],"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set scan_limit $scan_flops

# Scan chains, traced from each scan_in port through SI and QN, and through the buffers
# and inverters that repair puts on the way
proc chain_successor {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
  }
  return ""
}

puts $out "  \"chains\": \["
set separator ""
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain >= $::env(SCAN_CHAINS)} {
    continue
  }
  set length 0
  set end ""
  set net [$bterm getNet]
  while {$length <= $scan_limit} {
    set next [chain_successor $net]
    if {$next eq ""} {
      break
    }
    if {[string match *dbBTerm* $next]} {
      set end [$next getName]
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  incr chained $length
  puts -nonewline $out "$separator    \{\"in\": [quoted [$bterm getName]], \"out\": [quoted $end], \"length\": $length\}"
  set separator ",\n"
}
puts $out "\n  \],"
puts $out "  \"scan_flops\": $scan_flops,"
puts $out "  \"chained_flops\": $chained,"

# Legality, constraints and timing at SS
puts $out "  \"placement_legal\": [expr {$placement_fault ? "false" : "true"}],"
if {[info exists ::routable]} {
  puts $out "  \"routable\": [expr {$::routable ? "true" : "false"}],"
} else {
  puts $out "  \"routable\": null,"
}
puts $out "  \"endpoints_constrained\": [expr {[check_setup -unconstrained_endpoints] ? "true" : "false"}],"
puts $out "  \"setup_wns_ps\": [format %.1f [sta::worst_slack -max]],"
puts $out "  \"setup_tns_ps\": [format %.1f [sta::total_negative_slack -max]],"
puts $out "  \"hold_wns_ps\": [format %.1f [sta::worst_slack -min]],"
if {[info exists drop_pct]} {
  puts $out "  \"power_w\": [format %.4f $total_power],"
  puts $out "  \"drop_pct\": \{\"VDD\": [dict get $drop_pct VDD], \"VSS\": [dict get $drop_pct VSS]\},"
}
if {[info exists drop_with_blocks_pct] && [dict size $drop_with_blocks_pct] > 0} {
  puts $out "  \"drop_with_blocks_pct\": \{\"VDD\": [dict get $drop_with_blocks_pct VDD], \"VSS\": [dict get $drop_with_blocks_pct VSS]\},"
}
puts $out "  \"sdc\": [quoted $::env(FLOW_SDC)]"
puts $out "\}"
close $out
