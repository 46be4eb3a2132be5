// The bank's copy of its eight writeback entries: the line address of each dirty
// victim from its eviction until memory acknowledges it. A lookup whose line is
// here must wait, since memory does not hold the line yet.
module slc_bank_writeback_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        allocate,
  input  logic [43:0] allocate_line,
  output logic        any_free,
  output logic [2:0]  free_index,

  input  logic        ack_valid,
  input  logic [2:0]  ack_id,

  input  logic [43:0] lookup_line,
  output logic        lookup_match
);

  logic        entry_valid [8];
  logic [43:0] entry_line [8];
  logic [7:0]  free;
  logic [7:0]  match;

  always_ff @(posedge clk) begin
    if (allocate)
      entry_line[free_index] <= allocate_line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++)
        entry_valid[i] <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (allocate && free_index == 3'(i))
          entry_valid[i] <= 1'b1;
        else if (ack_valid && ack_id == 3'(i))
          entry_valid[i] <= 1'b0;
      end
    end
  end

  // Lowest free entry
  always_comb begin
    free_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free[i])
        free_index = 3'(i);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign free[i] = !entry_valid[i];
    assign match[i] = entry_valid[i] && entry_line[i] == lookup_line;
  end

  assign any_free = |free;
  assign lookup_match = |match;

endmodule
