# Bad constraints for the skew check: the slice's own, with bank 2's clock gate held low
source [file join [file dirname [info script]] .. .. constraints slc_slice signoff.sdc]
set_case_analysis 0 [get_pins {u_clkgen.g_bank_gate[2].u_gate.u_icg/GCLK}]
