// Test access port master for the slice benches
`timescale 1ns/1ps
module slc_tap_driver (
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo
);

  // TMS and TDI change on the falling edge of TCK and TDO is taken on the rising edge.
  initial begin
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    forever #10.0 jtag_tck = ~jtag_tck;
  end

  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic move(input logic tms);
    logic unused;
    step(tms, 1'b0, unused);
  endtask

  // From any state to Run-Test/Idle
  task automatic reset_to_idle();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Shift from Shift-IR or Shift-DR, leaving through Exit1, Update and back to Run-Test/Idle
  task automatic shift(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = 'x;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [127:0] data_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(4, 128'(instruction), data_out);
    captured = data_out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    shift(length, data_in, data_out);
  endtask

endmodule
