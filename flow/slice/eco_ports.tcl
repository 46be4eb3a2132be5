# Input ports that meet logic
# Rebuffering in the repairs can leave a critical load on a port's own net (mesh_req_opcode in
# slice-30), where the electrical rules want a buffer between every port and its logic. Such a port
# gets a buffer of its own at its pin, ahead of every load, so that the pin drives a short wire and
# the buffer the long one. A buffer beside the loads, behind the pin's 73 ps slew, took 45 ps at SS
# and closed that bit's mesh window.
set port_buffer_cell BUFx4f_ASAP7_75t_L
set port_buffers {}
set block [ord::get_db_block]
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set load_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  set logic 0
  foreach pin $load_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $load_pins -buffer_name port_buffer \
    -net_name port_buffer]
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  lappend port_buffers [get_full_name $port]
}
puts "ports given a buffer at the pin: [llength $port_buffers] ([join $port_buffers {, }])"
