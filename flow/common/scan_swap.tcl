# Scan flops in place of plain ones, after the floorplan

source $::env(FLOW_DIR)/common/open.tcl

# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, and its QN is the same function with SE at 0.
set block [ord::get_db_block]
# The scan enable comes from a port or from the clock generator's frame-aligned enable, given as
# instance/pin in SCAN_ENABLE_PIN.
set enable_source $::env(SCAN_ENABLE_PIN)
if {[regexp {^(.+)/([^/]+)$} $enable_source -> enable_inst enable_pin]} {
  set scan_enable [[[$block findInst $enable_inst] findITerm $enable_pin] getNet]
} else {
  set scan_enable [[$block findBTerm $enable_source] getNet]
}
if {$scan_enable eq "NULL"} {
  error "no scan enable net on $enable_source"
}
puts "scan enable: [$scan_enable getName] from $enable_source"
set excluded $::env(SCAN_EXCLUDE)
set swapped 0
set kept 0
set other_clock 0

# A flop joins the level's chains only if its clock comes from the level's shift clock, through
# buffers, inverters and clock gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name] && [$inst getName] ne $::env(SCAN_CLOCK_ROOT)} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  if {[clock_root [[$inst findITerm CLK] getNet]] ne $::env(SCAN_CLOCK_ROOT)} {
    incr other_clock
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced, $kept left plain by SCAN_EXCLUDE, $other_clock on other clocks"

source $::env(FLOW_DIR)/common/supply.tcl
write_db $::env(STAGE_DIR)/scan.odb
write_def $::env(STAGE_DIR)/scan.def
