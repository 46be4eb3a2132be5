# Scan chains restitched in the order of the clock tree's leaves

# Placement stitched the chains before the tree existed, and in slice-18 three links in four
# joined registers on different leaves. Those links took 23,428 hold buffers and the links within
# a leaf none. Each chain keeps its ports and its length.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The next scan input behind a net, through the buffers that repair put on the way
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Chains as stitched
set heads {}
set tails {}
set lengths {}
set flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  lappend heads [$input getNet]
  set length 0
  while {$input ne ""} {
    set flop [$input getInst]
    lappend flops $flop
    incr length
    set input [next_scan_input [[$flop findITerm QN] getNet]]
  }
  lappend lengths $length

  # The port's path back towards the last flop moves whole up to the first net that carries
  # other loads too.
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
    set inst [[driver_of $net] getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      break
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
  lappend tails $tail
}

# Leaves in a serpentine over bands of 20 um, and within each leaf a nearest-neighbour walk
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves [dict create]
foreach flop $flops {
  dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
}
set band [ord::microns_to_dbu 20.0]
set leaf_order {}
dict for {leaf members} $leaves {
  set x 0
  set y 0
  foreach flop $members {
    lassign [centre $flop] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set row [expr {$y / $band}]
  lappend leaf_order [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
}
set leaf_order [lsort -integer -index 1 $leaf_order]
set leaf_order [lsort -integer -index 0 $leaf_order]

set order {}
set here [list 0 0]
foreach entry $leaf_order {
  set left [dict get $leaves [lindex $entry 2]]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    lassign $here hx hy
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [centre [lindex $left $index]] fx fy
      set distance [expr {abs($fx - $hx) + abs($fy - $hy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $left $best]
    lappend order $flop
    set here [centre $flop]
    set left [lreplace $left $best $best]
  }
}

# Stitching
# An SI pin moves to its new predecessor's QN net, and buffers that fed only old links go.
set old_nets {}
foreach flop $flops {
  lappend old_nets [[[$flop findITerm SI] getNet] getName]
}
source [file join $::env(FLOW_DIR) common scan_tail.tcl]
set chains {}
set first 0
foreach length $lengths {
  lappend chains [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length
}
set chains [end_chains_on_reset $chains $tails]

set links 0
set shared 0
foreach head $heads tail $tails chain $chains {
  set previous $head
  set previous_leaf ""
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq $previous_leaf} {
      incr shared
    }
    incr links
    set previous_leaf $leaf
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  if {[string match *dbBTerm* $tail]} {
    $tail disconnect
  }
  $tail connect $previous
}

set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
  set net [$block findNet [lindex $nets 0]]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend nets [$input getName]
  incr removed
}
puts "scan chains in leaf order: $shared of $links links within one leaf, $removed buffers removed"
