# Case analysis check of one sign-off mode on the slice netlist
# Run under sta with SIGNOFF_MODE, LIBS and NETLIST set.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design slc_slice
read_sdc [file join [file dirname [info script]] slc_slice signoff.sdc]

# Observed pins
# The links are held down in test mode, the datapath is held in reset during BIST, and scan_clk
# runs only in shift. X marks a level the mode leaves free, and - a pin we do not look at.
set observed [dict create \
  scan_clk [sta::get_port_pin_error pin scan_clk] \
  mesh_link [get_pins {u_ingress.mesh_up_q*/D}] \
  memory_link [get_pins {u_memory_link.mem_up_q*/D}] \
  datapath_reset [get_pins {u_control.datapath_rst_n*/D}]]
set expected [dict create \
  func    {scan_clk 0 mesh_link X memory_link X datapath_reset X} \
  shift   {scan_clk X mesh_link 0 memory_link 0 datapath_reset X} \
  capture {scan_clk 0 mesh_link 0 memory_link 0 datapath_reset X} \
  bist    {scan_clk 0 mesh_link - memory_link - datapath_reset 0}]

set failed 0
dict for {name level} [dict get $expected $timing_mode] {
  set pins [dict get $observed $name]
  if {[llength $pins] != 1} {
    puts "FAIL $timing_mode: $name matches [llength $pins] pins, not one"
    set failed 1
  } elseif {$level ne "-" && [sta::pin_sim_logic_value $pins] ne $level} {
    puts "FAIL $timing_mode: $name is [sta::pin_sim_logic_value $pins], not $level"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS $timing_mode: [dict get $expected $timing_mode]"
