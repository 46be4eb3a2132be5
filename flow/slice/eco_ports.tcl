# Input ports that meet logic
# Rebuffering in the repairs can leave a critical load on a port's own net (mesh_req_opcode in
# slice-30), where the electrical rules want a buffer between every port and its logic. Such loads
# get a buffer of their own, placed and routed with the rest of the ECO.
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set logic_pins {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      lappend logic_pins $pin
    }
  }
  if {[llength $logic_pins]} {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $logic_pins -buffer_name port_buffer -net_name port_buffer
    lappend port_buffers [get_full_name $port]
  }
}
puts "ports given a buffer ahead of their logic: [llength $port_buffers] ([join $port_buffers {, }])"
