// The bank's copy of its eight writeback entries: the line address of each dirty
// victim from its eviction until memory acknowledges it. A lookup whose line is
// here must wait, since memory does not hold the line yet. The lowest free entry,
// chosen one cycle ahead, takes the victim line every cycle and allocate only
// marks it valid. Allocations come at least two cycles apart, so the choice is
// always fresh when it is used.
module slc_bank_writeback_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        allocate,
  input  logic [43:0] allocate_line,
  output logic        any_free,
  output logic [2:0]  free_index,

  input  logic        ack_valid,
  input  logic [2:0]  ack_id,

  input  logic [43:0] lookup_line,
  output logic [7:0]  lookup_match
);

  logic        entry_valid [8];
  logic [43:0] entry_line [8];
  logic [7:0]  free;
  logic [7:0]  next_free;
  logic [7:0]  chosen;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [43:0] line;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (chosen[i] && free[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= allocate_line;
    end

    assign entry_line[i] = line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++)
        entry_valid[i] <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (allocate && chosen[i] && free[i])
          entry_valid[i] <= 1'b1;
        else if (ack_valid && ack_id == 3'(i))
          entry_valid[i] <= 1'b0;
      end
    end
  end

  // Lowest free entry
  assign next_free = free & (~free + 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      chosen <= '0;
    else
      chosen <= next_free;
  end

  always_comb begin
    free_index = '0;
    for (int i = 0; i < 8; i++)
      free_index |= {3{chosen[i]}} & 3'(i);
  end

  for (genvar i = 0; i < 8; i++) begin : g_state
    assign free[i] = !entry_valid[i];
    assign lookup_match[i] = entry_valid[i] && entry_line[i] == lookup_line;
  end

  assign any_free = |(chosen & free);

endmodule
