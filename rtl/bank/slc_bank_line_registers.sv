// Pull control and the two line registers, one for fills and one for mesh
// writes, so a write that waits never holds up the fill it waits for. One pull is
// outstanding at a time and fills take precedence. A line register is free,
// pulling, ready for its operation, or busy until that operation has written it.
// The next fill may be pulled once the previous fill's operation has issued,
// because its beats cannot reach the register before that operation's data write.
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
  input  logic [1:0]   fill_candidate_index,
  output logic         fill_take,
  output logic         fill_ready,
  output logic [1:0]   fill_index,
  output logic [1:0]   fill_release_index,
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

  logic         beat_valid;
  logic         beat;
  logic [287:0] beat_data;
  logic         beat_poison;
  logic         first_beat_seen;
  logic [1:0]   fill_state;
  logic [1:0]   write_state;
  logic         pulling;
  logic         write_take;
  logic         last_beat;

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
  assign pulling = fill_state == PULLING || write_state == PULLING;
  assign fill_take = !pulling && (fill_state == FREE || fill_state == BUSY) && fill_candidate;
  assign write_take = !pulling && !fill_take && write_state == FREE && write_waiting;
  assign last_beat = beat_valid && first_beat_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_valid <= 1'b0;
      pull_id <= '0;
    end else begin
      pull_valid <= fill_take || write_take;
      // The bank does not know its own index, so a fill pull names entry 16+id
      // and the top adds four times the bank index.
      pull_id <= fill_take ? {3'b100, fill_candidate_index} : {1'b0, write_fb_id};
    end
  end

  // Register states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FREE;
      write_state <= FREE;
      first_beat_seen <= 1'b0;
      fill_index <= '0;
      fill_poison <= 1'b0;
    end else begin
      if (beat_valid)
        first_beat_seen <= !first_beat_seen;

      if (fill_take) begin
        fill_state <= PULLING;
        fill_index <= fill_candidate_index;
        fill_poison <= 1'b0;
      end else if (fill_state == PULLING && last_beat) begin
        fill_state <= READY;
      end else if (fill_issue) begin
        fill_state <= BUSY;
      end else if (fill_release && fill_state == BUSY) begin
        fill_state <= FREE;
      end

      if (fill_state == PULLING && beat_valid && beat_poison)
        fill_poison <= 1'b1;

      if (write_take)
        write_state <= PULLING;
      else if (write_state == PULLING && last_beat)
        write_state <= READY;
      else if (write_issue)
        write_state <= BUSY;
      else if (write_release)
        write_state <= FREE;
    end
  end

  // Entry released by the fill operation in flight
  always_ff @(posedge clk) begin
    if (fill_issue)
      fill_release_index <= fill_index;
  end

  // Line registers, one clock gate per beat
  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic         fill_clk;
    logic         write_clk;
    logic [287:0] fill_beat;
    logic [287:0] write_beat;

    slc_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (beat_valid && beat == 1'(b) && fill_state == PULLING),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    slc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (beat_valid && beat == 1'(b) && write_state == PULLING),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge fill_clk) begin
      fill_beat <= beat_data;
    end

    always_ff @(posedge write_clk) begin
      write_beat <= beat_data;
    end

    assign fill_line[288*b +: 288] = fill_beat;
    assign write_line[288*b +: 288] = write_beat;
  end

  assign fill_ready = fill_state == READY;
  assign write_ready = write_state == READY;

`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (scan_en)
      reset_seen <= 1'b0;

  // A fill operation is in flight from its issue to its data write
  logic fill_in_flight = 1'b0;
  always @(posedge clk)
    if (!rst_n || fill_release)
      fill_in_flight <= 1'b0;
    else if (fill_issue)
      fill_in_flight <= 1'b1;

  fill_beat_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    beat_valid && fill_state == PULLING |-> !fill_in_flight);
`endif

endmodule
