// Bad bank netlist for the flat timing: it does not define slc_bank, so the banks stay black boxes
module slc_bank_spare (clk);
  input clk;
endmodule
