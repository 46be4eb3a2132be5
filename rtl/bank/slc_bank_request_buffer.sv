// Four-entry request buffer at the bank's request pins. An arriving request is
// written straight into an entry, which is the bank input register, so an idle
// bank can issue it at the next edge. A request leaves at the end of its compare
// cycle, unless the replay queue holds its line, and each pop frees an entry and
// returns a credit to the top.
module slc_bank_request_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_write,
  input  logic [43:0] push_line,
  input  logic [3:0]  push_class,
  input  logic [7:0]  push_txid,
  input  logic [3:0]  push_fb_id,

  input  logic        pop,
  output logic        head_valid,
  output logic        head_write,
  output logic [43:0] head_line,
  output logic [3:0]  head_class,
  output logic [7:0]  head_txid,
  output logic [3:0]  head_fb_id,

  output logic        credit
);

  logic        entry_write [4];
  logic [43:0] entry_line [4];
  logic [3:0]  entry_class [4];
  logic [7:0]  entry_txid [4];
  logic [3:0]  entry_fb_id [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;

  // Entries
  // The free entry at the write pointer takes the pins every cycle, so req_valid
  // reaches only the pointers and the count.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic        write;
    logic [43:0] line;
    logic [3:0]  class_of;
    logic [7:0]  txid;
    logic [3:0]  fb_id;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (count != 3'd4 && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write <= push_write;
      line <= push_line;
      class_of <= push_class;
      txid <= push_txid;
      fb_id <= push_fb_id;
    end

    assign entry_write[i] = write;
    assign entry_line[i] = line;
    assign entry_class[i] = class_of;
    assign entry_txid[i] = txid;
    assign entry_fb_id[i] = fb_id;
  end

  // Pointers
  // The pop comes late in the cycle, at the end of its request's line compare,
  // so it selects between next states formed without it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= pop ? read_pointer + 2'd1 : read_pointer;
      count <= pop ? count + 3'(push) - 3'd1 : count + 3'(push);
      credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_write = entry_write[read_pointer];
  assign head_line = entry_line[read_pointer];
  assign head_class = entry_class[read_pointer];
  assign head_txid = entry_txid[read_pointer];
  assign head_fb_id = entry_fb_id[read_pointer];

`ifndef SYNTHESIS
  // The checks run from the unit's reset until the next scan shift, because the state before
  // the reset is arbitrary, and in shift the top's registers send scan data.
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

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> count != 3'd4 || pop);
`endif

endmodule
