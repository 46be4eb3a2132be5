// Eight-entry queue of operations that had to wait, retried from the head only.
// A head that waits again stays at the head, so requests to one line leave in
// arrival order. The head is armed by any change that may let it proceed and
// disarmed when it issues; a change during its flight arms it again.
// Entry 0 is the head. The entry above the last takes the operation in the
// decision stage every cycle and push only counts it in, so the decision reaches
// just the count; a pop shifts the entries down one cycle after the decision.
module slc_bank_replay_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_write,
  input  logic [43:0] push_line,
  input  logic [3:0]  push_class,
  input  logic [7:0]  push_txid,

  input  logic        pop,
  input  logic        retry,
  input  logic        change,
  output logic        head_valid,
  output logic        head_armed,
  output logic        head_write,
  output logic [43:0] head_line,
  output logic [3:0]  head_class,
  output logic [7:0]  head_txid,
  output logic [3:0]  count,

  input  logic [43:0] lookup_line,
  input  logic        lookup_exclude_head,
  output logic [7:0]  lookup_match
);

  logic        entry_write [8];
  logic [43:0] entry_line [8];
  logic [3:0]  entry_class [8];
  logic [7:0]  entry_txid [8];
  logic        shift;
  logic        armed;
  logic        armed_next;
  logic        ready;

  // Entries
  for (genvar i = 0; i < 8; i++) begin : g_entry
    localparam int ABOVE = (i + 1) % 8;
    logic        entry_clk;
    logic        write;
    logic [43:0] line;
    logic [3:0]  class_of;
    logic [7:0]  txid;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift ? i < 7 : count == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write <= shift ? entry_write[ABOVE] : push_write;
      line <= shift ? entry_line[ABOVE] : push_line;
      class_of <= shift ? entry_class[ABOVE] : push_class;
      txid <= shift ? entry_txid[ABOVE] : push_txid;
    end

    assign entry_write[i] = write;
    assign entry_line[i] = line;
    assign entry_class[i] = class_of;
    assign entry_txid[i] = txid;
  end

  // Count and arming
  // The head is not offered while the entries shift, and a registered copy of
  // that keeps the shift out of the issue choice.
  assign armed_next = change || shift || (armed && !retry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      shift <= 1'b0;
      armed <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= push ? count + 4'd1 : shift ? count - 4'd1 : count;
      shift <= pop;
      armed <= armed_next;
      ready <= armed_next && !pop;
    end
  end

  assign head_valid = count != 4'd0;
  assign head_armed = ready;
  assign head_write = entry_write[0];
  assign head_line = entry_line[0];
  assign head_class = entry_class[0];
  assign head_txid = entry_txid[0];

  // Line match, per entry
  for (genvar i = 0; i < 8; i++) begin : g_match
    assign lookup_match[i] = count > 4'(i) && entry_line[i] == lookup_line
                             && !(lookup_exclude_head && i == 0);
  end

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> count != 4'd8);
  push_with_shift: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && shift));

endmodule
