// One 32-line buffer in five 64x64 register files, behind its BIST collar.
// In bist_mode a registered copy of the BIST operation drives every macro, and
// each read is compared one cycle later with the background, setting the
// macro's sticky fail flag on a mismatch. Rows 64 and up of the operation bus
// are ignored.
module slc_buffer_array (
  input  logic         clk,
  input  logic         bist_mode,
  input  logic         bist_op_valid,
  input  logic         bist_op_write,
  input  logic [7:0]   bist_op_addr,
  input  logic         bist_op_data,
  input  logic         bist_op_clear,
  output logic [4:0]   fail,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [319:0] write_data,
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  output logic [319:0] read_data
);

  logic         op_valid;
  logic         op_write;
  logic [7:0]   op_addr;
  logic         op_data;
  logic         op_clear;
  logic         op_in_range;
  logic         check;
  logic         expected;
  logic         macro_write_en;
  logic [5:0]   macro_write_addr;
  logic [319:0] macro_write_data;
  logic         macro_read_en;
  logic [5:0]   macro_read_addr;

  // Operation register
  always_ff @(posedge clk) begin
    op_valid <= bist_op_valid;
    op_write <= bist_op_write;
    op_addr <= bist_op_addr;
    op_data <= bist_op_data;
    op_clear <= bist_op_clear;
  end

  assign op_in_range = op_valid && (op_addr[7:6] == 2'b00);

  // Macro input mux
  always_comb begin
    if (bist_mode) begin
      macro_write_en = op_in_range && op_write;
      macro_write_addr = op_addr[5:0];
      macro_write_data = {320{op_data}};
      macro_read_en = op_in_range && !op_write;
      macro_read_addr = op_addr[5:0];
    end else begin
      macro_write_en = write_en;
      macro_write_addr = write_addr;
      macro_write_data = write_data;
      macro_read_en = read_en;
      macro_read_addr = read_addr;
    end
  end

  // Macros
  for (genvar m = 0; m < 5; m++) begin : g_macro
    slc_regfile_64x64 u_regfile (
      .clk        (clk),
      .write_en   (macro_write_en),
      .write_addr (macro_write_addr),
      .write_data (macro_write_data[64*m+:64]),
      .read_en    (macro_read_en),
      .read_addr  (macro_read_addr),
      .read_data  (read_data[64*m+:64])
    );
  end

  // Compare
  // The fail flags have no reset; the BIST controller clears them after every
  // core reset and at every start.
  always_ff @(posedge clk) begin
    check <= bist_mode && macro_read_en;
    expected <= op_data;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 5; m++) begin
      if (op_clear) begin
        fail[m] <= 1'b0;
      end else if (check && read_data[64*m+:64] != {64{expected}}) begin
        fail[m] <= 1'b1;
      end
    end
  end

endmodule
