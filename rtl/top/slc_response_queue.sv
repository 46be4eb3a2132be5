// Response queue of one bank at the crossbar hub. It holds four responses, a read
// taking two of its eight flit slots and a completion one. The bank sends a response
// only into an entry it has reserved, and gets the entry back through a credit when the
// response's last flit leaves.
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
  input  logic         pop
);

  localparam int WIDTH = 267;

  logic [7:0][WIDTH-1:0] slot;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    slc_gated_register #(.WIDTH(WIDTH)) u_slot (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (rsp_valid && write_pointer == 3'(i)),
      .data_in  ({rsp_write, rsp_txid, rsp_beat, rsp_error, rsp_data}),
      .data_out (slot[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      rsp_credit    <= 1'b0;
    end else begin
      if (rsp_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count      <= count + 4'(rsp_valid) - 4'(pop);
      rsp_credit <= pop && (head_write || head_beat);
    end
  end

  assign head_valid = count != 4'd0;
  assign {head_write, head_txid, head_beat, head_error, head_data} = slot[read_pointer];

endmodule
