// The bank's five fill entries, one per outstanding read miss. An entry holds
// the line and class of its miss from allocation until the fill's operation
// issues, by which time the line has been pulled out of the fill buffer. Entries
// whose fill has arrived are offered for a pull, from the cycle of the arrival on.
// The lowest free entry, chosen one cycle ahead, takes the line of the operation
// in the decision stage every cycle, and allocate only marks it pending.
module slc_bank_fill_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        allocate,
  input  logic [43:0] allocate_line,
  input  logic [3:0]  allocate_class,
  output logic        any_free,
  output logic [2:0]  free_index,

  input  logic        done_valid,
  input  logic [2:0]  done_id,
  input  logic        done_error,

  output logic        pull_candidate,
  output logic [2:0]  pull_index,
  input  logic        take,

  input  logic [2:0]  read_index,
  output logic [43:0] read_line,
  output logic [3:0]  read_class,
  output logic        read_error,

  input  logic        release_entry,
  input  logic [2:0]  release_index
);

  localparam int ENTRIES = 5;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] ARRIVED = 2'd2;
  localparam logic [1:0] TAKEN = 2'd3;

  logic [1:0]         entry_state [ENTRIES];
  logic               entry_error [ENTRIES];
  logic [43:0]        entry_line [ENTRIES];
  logic [3:0]         entry_class [ENTRIES];
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] arrived;
  logic [ENTRIES-1:0] chosen;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [43:0] line;
    logic [3:0]  class_of;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (chosen[i] && free[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= allocate_line;
      class_of <= allocate_class;
    end

    assign entry_line[i] = line;
    assign entry_class[i] = class_of;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_state[i] <= FREE;
        entry_error[i] <= 1'b0;
      end
    end else begin
      // Allocation takes a free entry and every other event a busy one, so the
      // late allocate comes last, as a plain select.
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && chosen[i] && free[i]) begin
          entry_state[i] <= PENDING;
          entry_error[i] <= 1'b0;
        end else if (done_valid && done_id == 3'(i)) begin
          entry_state[i] <= take && pull_index == 3'(i) ? TAKEN : ARRIVED;
          entry_error[i] <= done_error;
        end else if (take && pull_index == 3'(i)) begin
          entry_state[i] <= TAKEN;
        end else if (release_entry && release_index == 3'(i)) begin
          entry_state[i] <= FREE;
        end
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_state
    assign free[i] = entry_state[i] == FREE;
    assign arrived[i] = entry_state[i] == ARRIVED;
  end

  // Lowest free and lowest arrived entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      chosen <= '0;
    else
      chosen <= free & (~free + ENTRIES'(1));
  end

  always_comb begin
    free_index = '0;
    pull_index = done_id;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (chosen[i])
        free_index = 3'(i);
      if (arrived[i])
        pull_index = 3'(i);
    end
  end

  assign any_free = |(chosen & free);
  assign pull_candidate = |arrived || done_valid;

  // Indices past the last entry read zero, in simulation and in the netlist alike
  always_comb begin
    read_line  = '0;
    read_class = '0;
    read_error = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_index == 3'(i)) begin
        read_line  = entry_line[i];
        read_class = entry_class[i];
        read_error = entry_error[i];
      end
    end
  end

endmodule
