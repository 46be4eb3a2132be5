// Four-entry request buffer at the bank's request pins. An arriving request is
// written straight into an entry, which is the bank input register, so an idle
// bank can issue it at the next edge. Each issue frees an entry and returns a
// credit to the top.
module slc_bank_request_buffer (
  input  logic        clk,
  input  logic        rst_n,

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
  always_ff @(posedge clk) begin
    if (count != 3'd4) begin
      entry_write[write_pointer] <= push_write;
      entry_line[write_pointer] <= push_line;
      entry_class[write_pointer] <= push_class;
      entry_txid[write_pointer] <= push_txid;
      entry_fb_id[write_pointer] <= push_fb_id;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
      credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_write = entry_write[read_pointer];
  assign head_line = entry_line[read_pointer];
  assign head_class = entry_class[read_pointer];
  assign head_txid = entry_txid[read_pointer];
  assign head_fb_id = entry_fb_id[read_pointer];

  overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 3'd4 || pop);

endmodule
