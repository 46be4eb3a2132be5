# Hold buffers at endpoints that the sign-off lists
# The sign-off's extraction models a long clock wire with fewer, larger resistors than the flow's.
# On one branch of the top's tree (clknet_6_5_0__3031_, 3.5 kilohms and 56 fF of wire, which both
# extractions agree on) it puts the capture clock 29 ps later at FF than the flow does. The whole
# run of slice-33 (make signoff at 04c6006) failed hold at FF by 2.4 ps at one scan link there, which
# the flow timed at +25.5 ps, and read with the sign-off's SPEF the flow's timer gives the same
# -2.3 ps. The link is a wire from one register to the next. Each endpoint listed here gets a hold
# buffer at its pin.
set listed_hold_endpoints {
  {u_fill_buffer.line_data[163]$_DFF_P_/SI}
}
set listed_hold_cell BUFx2_ASAP7_75t_R

set index 0
foreach name $listed_hold_endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "listed hold endpoint $name is not in the design"
  }
  insert_buffer -buffer_cell $listed_hold_cell -load_pins $pin -buffer_name listed_hold_$index -net_name listed_hold_$index
  incr index
}
puts "hold buffers at listed endpoints: [llength $listed_hold_endpoints]"
