// Pull control and the three line registers: two for fills, so that one can be
// pulled while the other waits for its operation, and one for mesh writes, so a
// write that waits never holds up the fill it waits for. Fills take precedence.
// The top keeps one pull a bank, so the next pull is sent once the last one's first
// beat is back. A line register is free, pulling, ready for its operation from its
// first beat on, or busy until that operation has written it.
module slc_bank_line_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_valid,
  input  logic         line_beat,
  input  logic [287:0] line_data,
  input  logic         line_poison,

  output logic         pull_valid,
  output logic [4:0]   pull_id,

  input  logic         fill_candidate,
  input  logic [2:0]   fill_candidate_index,
  output logic         fill_take,
  output logic         fill_ready,
  output logic [2:0]   fill_index,
  output logic [2:0]   fill_release_index,
  output logic         fill_poison,
  output logic [575:0] fill_line,
  input  logic         fill_issue,
  input  logic         fill_release,

  input  logic         write_waiting,
  input  logic [3:0]   write_fb_id,
  output logic         write_ready,
  output logic [575:0] write_line,
  input  logic         write_issue,
  input  logic         write_release
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PULLING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] BUSY = 2'd3;

  // Beat destinations, one-hot: fill register 0, fill register 1, write register
  localparam logic [2:0] TO_FILL0 = 3'b001;
  localparam logic [2:0] TO_FILL1 = 3'b010;
  localparam logic [2:0] TO_WRITE = 3'b100;

  logic         beat_valid;
  logic         beat;
  logic [287:0] beat_data;
  logic         beat_poison;
  logic [1:0]   fill_state [2];
  logic [2:0]   fill_entry [2];
  logic [1:0]   fill_poisoned;
  logic [1:0]   fill_state_next [2];
  logic [2:0]   fill_entry_next [2];
  logic [1:0]   fill_poisoned_next;
  logic [1:0]   write_state;
  logic         awaiting;
  logic [2:0]   first_target;
  logic [2:0]   second_target;
  logic         port_open;
  logic [1:0]   fill_open;
  logic         take_register;
  logic         write_take;
  logic [2:0]   first_write;
  logic [2:0]   second_write;
  logic         issue_register;
  logic         issue_next;
  logic         issue_poison;
  logic         issued_register [3];
  logic [2:0]   issued_entry [3];
  logic [575:0] fill_lines [2];

  // Line input register
  always_ff @(posedge clk) begin
    beat <= line_beat;
    beat_data <= line_data;
    beat_poison <= line_poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= line_valid;
  end

  // Pull choice
  // The top holds one pull a bank and clears it at its grant, which comes at least
  // three cycles ahead of the first beat. So the next pull may leave in the cycle of
  // that beat, and beats of two pulls never interleave.
  assign port_open = !awaiting || (beat_valid && !beat);

  for (genvar r = 0; r < 2; r++) begin : g_open
    assign fill_open[r] = fill_state[r] == FREE || fill_state[r] == BUSY;
  end

  assign take_register = !fill_open[0];
  assign fill_take = port_open && |fill_open && fill_candidate;
  assign write_take = port_open && !fill_take && write_state == FREE && write_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_valid <= 1'b0;
      pull_id <= '0;
    end else begin
      pull_valid <= fill_take || write_take;
      // The bank does not know its own index, so a fill pull names entry 16+id
      // and the top moves it to the bank's own entries.
      pull_id <= fill_take ? {2'b10, fill_candidate_index} : {1'b0, write_fb_id};
    end
  end

  // Beat destinations
  assign first_write = {3{beat_valid && !beat}} & first_target;
  assign second_write = {3{beat_valid && beat}} & second_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting <= 1'b0;
      first_target <= '0;
      second_target <= '0;
    end else begin
      if (fill_take || write_take)
        awaiting <= 1'b1;
      else if (beat_valid && !beat)
        awaiting <= 1'b0;

      if (fill_take)
        first_target <= take_register ? TO_FILL1 : TO_FILL0;
      else if (write_take)
        first_target <= TO_WRITE;

      if (beat_valid)
        second_target <= beat ? 3'b000 : first_target;
    end
  end

  // Register states
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fill_state_next[r] = fill_state[r];
      fill_entry_next[r] = fill_entry[r];
      fill_poisoned_next[r] = fill_poisoned[r];

      if (fill_take && take_register == 1'(r)) begin
        fill_state_next[r] = PULLING;
        fill_entry_next[r] = fill_candidate_index;
        fill_poisoned_next[r] = 1'b0;
      end else if (first_write[r]) begin
        fill_state_next[r] = READY;
      end else if (fill_issue && issue_register == 1'(r)) begin
        fill_state_next[r] = BUSY;
      end else if (fill_release && issued_register[2] == 1'(r) && fill_state[r] == BUSY) begin
        fill_state_next[r] = FREE;
      end

      if ((first_write[r] || second_write[r]) && beat_poison)
        fill_poisoned_next[r] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state[0] <= FREE;
      fill_state[1] <= FREE;
      fill_entry[0] <= '0;
      fill_entry[1] <= '0;
      fill_poisoned <= '0;
      write_state <= FREE;
    end else begin
      fill_state <= fill_state_next;
      fill_entry <= fill_entry_next;
      fill_poisoned <= fill_poisoned_next;

      if (write_take)
        write_state <= PULLING;
      else if (first_write[2])
        write_state <= READY;
      else if (write_issue)
        write_state <= BUSY;
      else if (write_release)
        write_state <= FREE;
    end
  end

  // Fill issue, register 0 first
  // A register is ready from its first beat, since the second follows in the next
  // cycle and the operation writes the line three edges after its issue. An
  // operation issued in the cycle of the second beat takes that beat's poison flag
  // straight from the input register. The register to issue and its entry are
  // chosen a cycle ahead, to keep the choice off the issue mux and the tag address.
  // Register 1 waits for at most one operation of register 0, whose next line takes
  // at least seven cycles.
  assign issue_next = fill_state_next[0] != READY;

  assign fill_ready = fill_state[0] == READY || fill_state[1] == READY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_register <= 1'b0;
      fill_index <= '0;
      issue_poison <= 1'b0;
    end else begin
      issue_register <= issue_next;
      fill_index <= fill_entry_next[issue_next];
      issue_poison <= fill_poisoned_next[issue_next];
    end
  end

  assign fill_poison = issue_poison || (second_write[issue_register] && beat_poison);

  // Register and entry of the fill operations in flight, to the data write
  always_ff @(posedge clk) begin
    issued_register[0] <= issue_register;
    issued_entry[0] <= fill_index;
    for (int stage = 1; stage < 3; stage++) begin
      issued_register[stage] <= issued_register[stage-1];
      issued_entry[stage] <= issued_entry[stage-1];
    end
  end

  assign fill_release_index = issued_entry[2];
  assign fill_line = fill_lines[issued_register[2]];

  // Line registers, one clock gate per beat
  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic [2:0] beat_write;

    assign beat_write = b == 0 ? first_write : second_write;

    for (genvar r = 0; r < 2; r++) begin : g_fill
      logic         fill_clk;
      logic [287:0] fill_beat;

      slc_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (beat_write[r]),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
      );

      always_ff @(posedge fill_clk) begin
        fill_beat <= beat_data;
      end

      assign fill_lines[r][288*b +: 288] = fill_beat;
    end

    logic         write_clk;
    logic [287:0] write_beat;

    slc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (beat_write[2]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_beat <= beat_data;
    end

    assign write_line[288*b +: 288] = write_beat;
  end

  assign write_ready = write_state == READY;

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  // A reset counts after two low cycles, since the registers that carry its level start random.
  logic reset_low = 1'b0;
  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low)
      reset_seen <= 1'b1;
    else if (scan_en)
      reset_seen <= 1'b0;
  end

  // A fill operation is in flight from its issue to its data write
  logic [1:0] fill_in_flight = 2'b00;
  always @(posedge clk)
    for (int r = 0; r < 2; r++)
      if (!rst_n || (fill_release && issued_register[2] == 1'(r)))
        fill_in_flight[r] <= 1'b0;
      else if (fill_issue && issue_register == 1'(r))
        fill_in_flight[r] <= 1'b1;

  for (genvar r = 0; r < 2; r++) begin : g_check
    fill_beat_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      first_write[r] || second_write[r] |-> !fill_in_flight[r]);
  end

  // The second beat comes before the operation's issue edge, so the line is whole
  // well ahead of the data write
  for (genvar r = 0; r < 2; r++) begin : g_second
    second_beat_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      second_write[r] |-> fill_state[r] == READY);
  end
  write_second_beat_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    second_write[2] |-> write_state == READY);

  // Every beat has a register waiting for it
  beat_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    beat_valid |-> (beat ? second_target != 3'b000 : awaiting));
`endif

endmodule
