// Request queue of one bank, four entries deep, ahead of the register that drives the
// bank's request port. A request reaching an empty queue goes straight to that register,
// so the queue costs one cycle. A request leaves only while the bank has a free request
// buffer, and the bank returns a credit for each buffer it frees.
module slc_bank_queue (
  input  logic        clk,
  input  logic        rst_n,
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

  localparam int WIDTH = 61;

  logic [WIDTH-1:0]      push_entry;
  logic [3:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]      send_entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;
  logic [2:0]            credits;
  logic                  credit_returned;
  logic                  send;
  logic                  store;
  logic                  take;

  assign push_entry = {push_write, push_addr, push_class, push_txid, push_fb_id};
  assign ready = count != 3'd4;

  // Send from the queue head, or bypass an empty queue
  assign send = credits != 3'd0 && (count != 3'd0 || push);
  assign take = send && count != 3'd0;
  assign store = push && !(send && count == 3'd0);
  assign send_entry = count != 3'd0 ? entry[read_pointer] : push_entry;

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
    end else begin
      if (store)
        write_pointer <= write_pointer + 2'd1;
      if (take)
        read_pointer <= read_pointer + 2'd1;
      count <= count + 3'(store) - 3'(take);
    end
  end

  // Bank request buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits         <= 3'd4;
    end else begin
      credit_returned <= req_credit;
      credits         <= credits + 3'(credit_returned) - 3'(send);
    end
  end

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
