// Eight-entry queue of operations that had to wait, retried from the head only.
// A head that waits again stays at the head, so requests to one line leave in
// arrival order. The head is armed by any change that may let it proceed and
// disarmed when it issues; a change during its flight arms it again.
module slc_bank_replay_queue (
  input  logic        clk,
  input  logic        rst_n,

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
  output logic        lookup_match
);

  logic        entry_valid [8];
  logic        entry_write [8];
  logic [43:0] entry_line [8];
  logic [3:0]  entry_class [8];
  logic [7:0]  entry_txid [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        armed;
  logic [7:0]  match;

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_write[write_pointer] <= push_write;
      entry_line[write_pointer] <= push_line;
      entry_class[write_pointer] <= push_class;
      entry_txid[write_pointer] <= push_txid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++)
        entry_valid[i] <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (push && write_pointer == 3'(i))
          entry_valid[i] <= 1'b1;
        else if (pop && read_pointer == 3'(i))
          entry_valid[i] <= 1'b0;
      end
    end
  end

  // Pointers and arming
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      armed <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(push) - 4'(pop);
      armed <= change || pop || (armed && !retry);
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_armed = armed;
  assign head_write = entry_write[read_pointer];
  assign head_line = entry_line[read_pointer];
  assign head_class = entry_class[read_pointer];
  assign head_txid = entry_txid[read_pointer];

  // Line match
  for (genvar i = 0; i < 8; i++) begin : g_match
    assign match[i] = entry_valid[i] && entry_line[i] == lookup_line
                      && !(lookup_exclude_head && read_pointer == 3'(i));
  end

  assign lookup_match = |match;

  overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 4'd8);

endmodule
