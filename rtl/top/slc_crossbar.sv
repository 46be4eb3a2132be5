// Response crossbar: the four banks' response queues share the mesh response channel.
// A bank keeps the channel from the first beat of a read to its second, and the next line
// goes to the next bank in turn. While the link is down or older requests are still
// draining, flits leave the queues without being sent. The output register stands at the
// north edge.
module slc_crossbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          rsp_valid,
  input  logic [3:0]          rsp_write,
  input  logic [3:0][7:0]     rsp_txid,
  input  logic [3:0]          rsp_beat,
  input  logic [3:0]          rsp_error,
  input  logic [3:0][255:0]   rsp_data,
  output logic [3:0]          rsp_credit,

  output logic                mesh_rsp_valid,
  output logic                mesh_rsp_opcode,
  output logic [7:0]          mesh_rsp_txid,
  output logic                mesh_rsp_beat,
  output logic                mesh_rsp_error,
  output logic [255:0]        mesh_rsp_data,
  input  logic                mesh_rsp_credit,

  input  logic                mesh_link_up,
  input  logic                mesh_active,
  output logic                response_done
);

  logic [3:0]        head_valid;
  logic [3:0]        head_write;
  logic [3:0][7:0]   head_txid;
  logic [3:0]        head_beat;
  logic [3:0]        head_error;
  logic [3:0][255:0] head_data;
  logic [3:0]        pop;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    slc_response_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .rsp_valid  (rsp_valid[k]),
      .rsp_write  (rsp_write[k]),
      .rsp_txid   (rsp_txid[k]),
      .rsp_beat   (rsp_beat[k]),
      .rsp_error  (rsp_error[k]),
      .rsp_data   (rsp_data[k]),
      .rsp_credit (rsp_credit[k]),
      .head_valid (head_valid[k]),
      .head_write (head_write[k]),
      .head_txid  (head_txid[k]),
      .head_beat  (head_beat[k]),
      .head_error (head_error[k]),
      .head_data  (head_data[k]),
      .pop        (pop[k])
    );
  end

  // Response credits from the mesh stop
  logic       credit_returned;
  logic [3:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_returned <= 1'b0;
    else
      credit_returned <= mesh_rsp_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mesh_link_up)
      credits <= 4'd0;
    else
      credits <= credits + 4'(credit_returned) - 4'(send);
  end

  // Line-granular turn
  logic       locked;
  logic [1:0] lock_bank;
  logic [1:0] turn;
  logic [3:0] candidate;
  logic [1:0] grant_bank;
  logic       grant;
  logic       first_beat;

  assign candidate = locked ? head_valid & (4'b0001 << lock_bank) : head_valid;

  always_comb begin
    grant_bank = turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidate[2'(turn + 2'(offset))])
        grant_bank = 2'(turn + 2'(offset));
    end
  end

  assign grant = |candidate && (!mesh_active || credits != 4'd0);
  assign send = grant && mesh_active;
  assign pop = grant ? 4'b0001 << grant_bank : 4'b0000;
  assign first_beat = !head_write[grant_bank] && !head_beat[grant_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked        <= 1'b0;
      lock_bank     <= 2'd0;
      turn          <= 2'd0;
      response_done <= 1'b0;
    end else begin
      response_done <= grant && !first_beat;
      if (grant) begin
        locked    <= first_beat;
        lock_bank <= grant_bank;
        if (!first_beat)
          turn <= grant_bank + 2'd1;
      end
    end
  end

  // Output register; a completion carries zero data
  logic [3:0]   select;
  logic [3:0]   data_select;
  logic         out_write;
  logic [7:0]   out_txid;
  logic         out_beat;
  logic         out_error;
  logic [255:0] out_data;

  assign select = send ? pop : 4'b0000;
  assign data_select = select & ~head_write;

  always_comb begin
    out_write = 1'b0;
    out_txid  = 8'd0;
    out_beat  = 1'b0;
    out_error = 1'b0;
    out_data  = '0;
    for (int k = 0; k < 4; k++) begin
      out_write = out_write | (head_write[k] & select[k]);
      out_txid  = out_txid | (head_txid[k] & {8{select[k]}});
      out_beat  = out_beat | (head_beat[k] & data_select[k]);
      out_error = out_error | (head_error[k] & select[k]);
      out_data  = out_data | (head_data[k] & {256{data_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mesh_rsp_valid <= 1'b0;
    else
      mesh_rsp_valid <= send;
  end

  always_ff @(posedge clk) begin
    mesh_rsp_opcode <= out_write;
    mesh_rsp_txid   <= out_txid;
    mesh_rsp_beat   <= out_beat;
    mesh_rsp_error  <= out_error;
    mesh_rsp_data   <= out_data;
  end

endmodule
