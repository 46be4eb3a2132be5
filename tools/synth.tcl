# Synthesis of one level of the slice

set top       $::env(DESIGN_TOP)
set out_dir   $::env(SYNTH_DIR)
set threads   $::env(THREADS)

set_thread_count $threads

# Libraries, cells first because the first file sets the units
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers keep their names so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_files {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend rtl_files $line
}
close $list

# Units that the floorplan places by instance keep their borders, so that every cell's name
# begins with its unit's path.
if {$::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy $::env(KEEP_MODULES)
}

foreach box $::env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

file mkdir $out_dir/stages
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
  set goal [list -goal $::env(SYNTH_GOAL)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$goal -stages $out_dir/stages

report_results > $out_dir/synth.rpt
report_cell_usage >> $out_dir/synth.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist -flat -paths $out_dir/$top.v
