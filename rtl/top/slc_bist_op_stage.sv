// One register stage of the BIST operation bus toward a collar, and of its fail flags back
module slc_bist_op_stage #(
  parameter int FAILS = 23
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_mode_in,
  input  logic             op_valid_in,
  input  logic             op_write_in,
  input  logic [7:0]       op_addr_in,
  input  logic             op_data_in,
  input  logic             op_clear_in,
  output logic [FAILS-1:0] fail_out,

  output logic             bist_mode_out,
  output logic             op_valid_out,
  output logic             op_write_out,
  output logic [7:0]       op_addr_out,
  output logic             op_data_out,
  output logic             op_clear_out,
  input  logic [FAILS-1:0] fail_in
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode_out <= 1'b0;
      op_valid_out  <= 1'b0;
      op_clear_out  <= 1'b0;
      fail_out      <= '0;
    end else begin
      bist_mode_out <= bist_mode_in;
      op_valid_out  <= op_valid_in;
      op_clear_out  <= op_clear_in;
      fail_out      <= fail_in;
    end
  end

  always_ff @(posedge clk) begin
    op_write_out <= op_write_in;
    op_addr_out  <= op_addr_in;
    op_data_out  <= op_data_in;
  end

endmodule
