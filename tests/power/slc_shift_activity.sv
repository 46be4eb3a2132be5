// Bank 0 activity in the first shift burst
`timescale 1ns/1ps
module slc_shift_activity;
  string vcd_file;
  realtime start;
  int pulses = 0;
  bit window = 0;

  always @(posedge slc_tb.dut.u_bank0.clk)
    if (window)
      pulses++;

  // Level 1 holds the nets of the flat bank netlist, which the power analysis maps to pins.
  // Deeper levels would add the internals of every cell model.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file))
      $fatal(1, "shift activity: no +activity_vcd=FILE given");
    @(posedge slc_tb.scan_en);
    start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, slc_tb.dut.u_bank0);
    window = 1;
    @(negedge slc_tb.scan_en);
    window = 0;
    $dumpflush;
    if (slc_tb_pkg::errors != 0)
      $error("shift activity: the bench reported %0d errors before the window closed", slc_tb_pkg::errors);
    $display("shift activity: window %0.1f ns to %0.1f ns, %0d bank clock pulses", start, $realtime, pulses);
    $finish;
  end
endmodule

bind slc_tb slc_shift_activity shift_activity ();
