// Sixteen 13-bit per-class line counters. The cycle that takes the banks' events counts
// each class's increments and decrements, up to four of each, so no event waits, and the
// next cycle adds the first and takes away the second. OVER is registered one cycle after
// the count and drives the banks' over_target ports.
module slc_occupancy (
  input  logic              clk,
  input  logic              rst_level_n,

  input  logic [3:0]        occ_inc_valid,
  input  logic [3:0][3:0]   occ_inc_class,
  input  logic [3:0]        occ_dec_valid,
  input  logic [3:0][3:0]   occ_dec_class,

  input  logic [15:0][12:0] targets,
  output logic [15:0][12:0] counts,
  output logic [15:0]       over
);

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  for (genvar c = 0; c < 16; c++) begin : g_class
    logic [2:0] increments;
    logic [2:0] decrements;
    logic [2:0] added;
    logic [2:0] removed;

    // Events of the banks this cycle
    always_comb begin
      increments = 3'd0;
      decrements = 3'd0;
      for (int k = 0; k < 4; k++) begin
        increments = increments + 3'(occ_inc_valid[k] && occ_inc_class[k] == 4'(c));
        decrements = decrements + 3'(occ_dec_valid[k] && occ_dec_class[k] == 4'(c));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        added     <= 3'd0;
        removed   <= 3'd0;
        counts[c] <= 13'd0;
        over[c]   <= 1'b0;
      end else begin
        added     <= increments;
        removed   <= decrements;
        counts[c] <= counts[c] + 13'(added) - 13'(removed);
        over[c]   <= counts[c] > targets[c];
      end
    end
  end

endmodule
