# Bad case for the floorplan check: the bank's constraints with a port that does not exist and
# an output left without its delay
source [file join [file dirname [info script]] .. .. constraints slc_bank.sdc]
set_output_delay 0 -clock core_clk [get_ports no_such_port]
unset_output_delay -clock core_clk [get_ports walk_done]
