# Scan chains stitched by place

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band [expr {[ord::microns_to_dbu 10.0]}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along [$inst getName] $inst]
  }
}
# lsort is stable, so the second sort keeps the order along each band.
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

source $::env(FLOW_DIR)/common/scan_tail.tcl

set total [llength $flops]
set chains {}
set targets {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] {
    lappend members [lindex $entry 3]
  }
  lappend chains $members
  lappend targets [$block findBTerm "scan_out\[$chain\]"]
  set first [expr {$last + 1}]
}
set chains [end_chains_on_reset $chains $targets]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port leaves its tie or old driver for the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL" && $old_net ne $previous && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
