// Response crossbar: the four banks' response queues share the mesh response channel.
// A bank keeps the channel from the first beat of a read to its second, and the next line
// goes to the next bank in turn. While the link is down or older requests are still
// draining, flits leave the queues without being sent. The output register stands at the
// north edge. The bank to serve is worked out a cycle ahead and registered, so that the
// wide multiplexer at the hub and its wires to the north edge start from a register.
module slc_crossbar (
  input  logic                clk,
  input  logic                rst_level_n,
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

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  logic [3:0]        head_valid;
  logic [3:0]        head_write;
  logic [3:0][7:0]   head_txid;
  logic [3:0]        head_beat;
  logic [3:0]        head_error;
  logic [3:0][255:0] head_data;
  logic [3:0]        refill_valid;
  logic [3:0]        refill_write;
  logic [3:0]        pop;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    slc_response_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .rsp_valid    (rsp_valid[k]),
      .rsp_write    (rsp_write[k]),
      .rsp_txid     (rsp_txid[k]),
      .rsp_beat     (rsp_beat[k]),
      .rsp_error    (rsp_error[k]),
      .rsp_data     (rsp_data[k]),
      .rsp_credit   (rsp_credit[k]),
      .head_valid   (head_valid[k]),
      .head_write   (head_write[k]),
      .head_txid    (head_txid[k]),
      .head_beat    (head_beat[k]),
      .head_error   (head_error[k]),
      .head_data    (head_data[k]),
      .refill_valid (refill_valid[k]),
      .refill_write (refill_write[k]),
      .pop          (pop[k])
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

  // Line-granular turn: the first candidate from the turn on, none if there is none
  function automatic logic [3:0] in_turn(input logic [3:0] candidate, input logic [1:0] turn);
    logic [3:0] pick;
    for (int k = 0; k < 4; k++) begin
      pick[k] = candidate[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k && 2'(j - turn) < 2'(k - turn))
          pick[k] = pick[k] && !candidate[j];
      end
    end
    return pick;
  endfunction

  logic       locked;
  logic [1:0] lock_bank;
  logic [1:0] turn;
  logic [3:0] candidate;
  logic [3:0] choice;
  logic [1:0] grant_bank;
  logic       grant;
  logic       first_beat;

  assign candidate = locked ? head_valid & (4'b0001 << lock_bank) : head_valid;
  assign grant_bank = {choice[3] || choice[2], choice[3] || choice[1]};
  assign grant = |candidate && (!mesh_active || credits != 4'd0);
  assign send = grant && mesh_active;
  assign pop = grant ? choice : 4'b0000;
  assign first_beat = !(|(head_write & choice)) && !(|(head_beat & choice));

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

  // Next choice, for a cycle with a grant and for one without. A queue's head next
  // cycle is the one it has if that stays, else the one the queue refills it with. The
  // data select is the choice unless the chosen head is a completion.
  logic [3:0] stays_kept;
  logic [3:0] stays_granted;
  logic [3:0] valid_kept;
  logic [3:0] valid_granted;
  logic [3:0] write_kept;
  logic [3:0] write_granted;
  logic [1:0] turn_granted;
  logic [3:0] choice_kept;
  logic [3:0] choice_granted;
  logic [3:0] select_next;

  // The data select is kept in one copy for each quarter of the data bits, so that each
  // drives fewer loads.
  logic [3:0][3:0] data_select;

  assign stays_kept = head_valid;
  assign stays_granted = head_valid & ~choice;
  assign valid_kept = stays_kept | refill_valid;
  assign valid_granted = stays_granted | refill_valid;
  assign write_kept = (stays_kept & head_write) | (~stays_kept & refill_write);
  assign write_granted = (stays_granted & head_write) | (~stays_granted & refill_write);
  assign turn_granted = first_beat ? turn : grant_bank + 2'd1;
  assign choice_kept = in_turn(locked ? valid_kept & (4'b0001 << lock_bank) : valid_kept, turn);
  assign choice_granted = in_turn(first_beat ? valid_granted & choice : valid_granted, turn_granted);

  assign select_next = grant ? choice_granted & ~write_granted : choice_kept & ~write_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice      <= 4'b0000;
      data_select <= '0;
    end else begin
      choice      <= grant ? choice_granted : choice_kept;
      data_select <= {4{select_next}};
    end
  end

`ifndef SYNTHESIS
  // The checks run from the unit's reset until the next scan shift, because the state before
  // the reset is arbitrary, and in shift the banks' outputs carry scan data.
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

  choice_in_turn: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    choice == in_turn(candidate, turn));

  data_select_chosen: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    |(choice & head_valid) |-> data_select == {4{choice & ~head_write}});
`endif

  // Output register; a completion carries zero data, and the data register loads only
  // with a flit
  logic [3:0]   select;
  logic         out_write;
  logic [7:0]   out_txid;
  logic         out_beat;
  logic         out_error;
  logic [255:0] out_data;

  assign select = send ? choice : 4'b0000;

  always_comb begin
    out_write = 1'b0;
    out_txid  = 8'd0;
    out_beat  = 1'b0;
    out_error = 1'b0;
    out_data  = '0;
    for (int k = 0; k < 4; k++) begin
      out_write = out_write | (head_write[k] & select[k]);
      out_txid  = out_txid | (head_txid[k] & {8{select[k]}});
      out_beat  = out_beat | (head_beat[k] & select[k] & !head_write[k]);
      out_error = out_error | (head_error[k] & select[k]);
      for (int q = 0; q < 4; q++) begin
        out_data[64 * q +: 64] = out_data[64 * q +: 64] | (head_data[k][64 * q +: 64] & {64{data_select[q][k]}});
      end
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
  end

  // The instance bears the port's name, which places it with the mesh pins.
  slc_gated_register #(.WIDTH(256)) mesh_rsp_data_register (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (send),
    .data_in  (out_data),
    .data_out (mesh_rsp_data)
  );

endmodule
