# Bank abstract and timing model, one corner a session

if {[string match *final.odb $::env(FROM_DB)]} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/open.tcl

# A routed bank is timed on its extracted wires and a placed one, with no tree yet, on estimates.
# The library's name says which.
set corner $::env(CORNER)
if {[info exists ::clock_tree_built]} {
  read_spef $::env(STAGE_DIR)/final.spef
  set library slc_bank_$corner
} else {
  estimate_parasitics -placement
  set library slc_bank_${corner}_placed_estimate
}

set views $::env(STAGE_DIR)/abstract
write_timing_model -library_name $library -cell_name slc_bank $views/slc_bank_$corner.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/slc_bank.lef
}

# Mean clock arrival at the bank's registers, which the top's tree adds to the clock pin's
if {$corner eq "ss"} {
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    with_output_to_variable text { report_arrival $pin }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count < 1000} {
    error "bank tree: only $count registers have a core_clk arrival"
  }
  set out [open $views/slc_bank_tree_ss.txt w]
  puts $out [format %.1f [expr {$sum / $count}]]
  close $out
}
