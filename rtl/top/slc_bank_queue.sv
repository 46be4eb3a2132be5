// Request queue of one bank, four entries deep, ahead of the register that drives the
// bank's request port. A request reaching an empty queue goes straight to that register,
// so the queue costs one cycle. A request leaves only while the bank has a free request
// buffer, and the bank returns a credit for each buffer it frees. The push arrives late
// from the ingress, so the queue keeps its conditions in registers and works out its next
// count and credits both with and without a push.
module slc_bank_queue (
  input  logic        clk,
  input  logic        rst_level_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_write,
  input  logic [43:0] push_addr,
  input  logic [3:0]  push_class,
  input  logic [7:0]  push_txid,
  input  logic [3:0]  push_fb_id,
  output logic        ready,

  output logic        req_valid,
  output logic        req_write,
  output logic [43:0] req_addr,
  output logic [3:0]  req_class,
  output logic [7:0]  req_txid,
  output logic [3:0]  req_fb_id,
  input  logic        req_credit
);

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  localparam int WIDTH = 61;

  logic [WIDTH-1:0]      push_entry;
  logic [3:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]      send_entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            count_next;
  logic [2:0]            credits;
  logic [2:0]            credits_next;
  logic                  credit_returned;
  logic                  queued;
  logic                  full;
  logic                  credit_ok;
  logic                  send;
  logic                  store;
  logic                  take;

  assign push_entry = {push_write, push_addr, push_class, push_txid, push_fb_id};
  assign ready = !full;

  // Send from the queue head, or bypass an empty queue
  assign send = credit_ok && (queued || push);
  assign take = credit_ok && queued;
  assign store = push && (queued || !credit_ok);
  assign send_entry = queued ? entry[read_pointer] : push_entry;

  assign count_next = push ? count + 3'(queued || !credit_ok) - 3'(take) : count - 3'(take);
  assign credits_next = credits + 3'(credit_returned) - 3'(push ? credit_ok : take);

  // Entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    slc_gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (store && write_pointer == 2'(i)),
      .data_in  (push_entry),
      .data_out (entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      queued        <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (store)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_pointer <= read_pointer + 2'd1;
      count  <= count_next;
      queued <= count_next != 3'd0;
      full   <= count_next == 3'd4;
    end
  end

  // Bank request buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits         <= 3'd4;
      credit_ok       <= 1'b1;
    end else begin
      credit_returned <= req_credit;
      credits         <= credits_next;
      credit_ok       <= credits_next != 3'd0;
    end
  end

`ifndef SYNTHESIS
  // The checks start once the unit has seen its reset, because the state before it is arbitrary.
  logic reset_seen = 1'b0;
  // A reset counts after two low cycles, since the registers that carry its level start random.
  logic reset_low = 1'b0;
  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low)
      reset_seen <= 1'b1;
  end

  flags_follow_counts: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    queued == (count != 3'd0) && full == (count == 3'd4) && credit_ok == (credits != 3'd0));
`endif

  // Request port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else
      req_valid <= send;
  end

  always_ff @(posedge clk) begin
    {req_write, req_addr, req_class, req_txid, req_fb_id} <= send_entry;
  end

endmodule
