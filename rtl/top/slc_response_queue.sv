// Response queue of one bank at the crossbar hub. It holds six responses, a read
// taking two flits and a completion one: a head register that the crossbar reads
// directly, with eleven overflow slots behind it. A flit reaching an empty queue goes
// straight to the head. The bank sends a response only into an entry it has reserved,
// and gets the entry back through a credit when the response's last flit leaves.
module slc_response_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rsp_valid,
  input  logic         rsp_write,
  input  logic [7:0]   rsp_txid,
  input  logic         rsp_beat,
  input  logic         rsp_error,
  input  logic [255:0] rsp_data,
  output logic         rsp_credit,

  output logic         head_valid,
  output logic         head_write,
  output logic [7:0]   head_txid,
  output logic         head_beat,
  output logic         head_error,
  output logic [255:0] head_data,
  output logic         refill_valid,
  output logic         refill_write,
  input  logic         pop
);

  localparam int WIDTH = 267;

  logic [WIDTH-1:0]      incoming;
  logic [10:0][WIDTH-1:0] slot;
  logic [WIDTH-1:0]      oldest;
  logic [3:0]            write_pointer;
  logic [10:0]           read_select;
  logic [3:0]            count;
  logic [3:0]            count_next;
  logic                  queued;
  logic                  head_free;
  logic                  head_load;
  logic                  from_slot;
  logic                  to_slot;

  assign incoming = {rsp_write, rsp_txid, rsp_beat, rsp_error, rsp_data};
  assign head_free = !head_valid || pop;
  assign from_slot = head_free && queued;
  assign head_load = from_slot || (head_free && rsp_valid);
  assign to_slot = rsp_valid && !(head_free && !queued);
  assign count_next = count + 4'(to_slot) - 4'(from_slot);
  assign refill_valid = queued || rsp_valid;
  assign refill_write = queued ? oldest[WIDTH-1] : rsp_write;

  // Overflow slots
  for (genvar i = 0; i < 11; i++) begin : g_slot
    slc_gated_register #(.WIDTH(WIDTH)) u_slot (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (to_slot && write_pointer == 4'(i)),
      .data_in  (incoming),
      .data_out (slot[i])
    );
  end

  // Oldest slot, picked by a one-hot pointer; queued is the registered count != 0
  always_comb begin
    oldest = '0;
    for (int i = 0; i < 11; i++) begin
      oldest = oldest | (slot[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_select   <= 11'b000_0000_0001;
      count         <= 4'd0;
      queued        <= 1'b0;
    end else begin
      if (to_slot)
        write_pointer <= write_pointer == 4'd10 ? 4'd0 : write_pointer + 4'd1;
      if (from_slot)
        read_select <= {read_select[9:0], read_select[10]};
      count  <= count_next;
      queued <= count_next != 4'd0;
    end
  end

  // Head register
  slc_gated_register #(.WIDTH(WIDTH)) u_head (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (head_load),
    .data_in  (queued ? oldest : incoming),
    .data_out ({head_write, head_txid, head_beat, head_error, head_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= head_load;
      rsp_credit <= pop && (head_write || head_beat);
    end
  end

endmodule
