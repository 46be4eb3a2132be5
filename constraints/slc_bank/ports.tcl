# Drivers and loads of the top's registers
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Boundary budget
# Each data port gets 300 ps inside the bank. The other 700 ps go to the top's wires and far
# register (600 ps) and to the skew held back across the slice (100 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $bank_clock]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 700 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 700 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
