// Sixteen 13-bit per-class line counters. Each cycle every counter adds the increments and
// subtracts the decrements of all four banks that name its class, so no event waits.
// OVER is registered one cycle after the count and drives the banks' over_target ports.
module slc_occupancy (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        occ_inc_valid,
  input  logic [3:0][3:0]   occ_inc_class,
  input  logic [3:0]        occ_dec_valid,
  input  logic [3:0][3:0]   occ_dec_class,

  input  logic [15:0][12:0] targets,
  output logic [15:0][12:0] counts,
  output logic [15:0]       over
);

  // Bank events
  logic [3:0]      inc_valid;
  logic [3:0][3:0] inc_class;
  logic [3:0]      dec_valid;
  logic [3:0][3:0] dec_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid <= 4'b0000;
      dec_valid <= 4'b0000;
    end else begin
      inc_valid <= occ_inc_valid;
      dec_valid <= occ_dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    inc_class <= occ_inc_class;
    dec_class <= occ_dec_class;
  end

  // Counters
  for (genvar c = 0; c < 16; c++) begin : g_class
    logic [2:0] increments;
    logic [2:0] decrements;

    always_comb begin
      increments = 3'd0;
      decrements = 3'd0;
      for (int k = 0; k < 4; k++) begin
        increments = increments + 3'(inc_valid[k] && inc_class[k] == 4'(c));
        decrements = decrements + 3'(dec_valid[k] && dec_class[k] == 4'(c));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counts[c] <= 13'd0;
        over[c]   <= 1'b0;
      end else begin
        counts[c] <= counts[c] + 13'(increments) - 13'(decrements);
        over[c]   <= counts[c] > targets[c];
      end
    end
  end

endmodule
