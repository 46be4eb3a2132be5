// Mesh request receiver at the north edge. Flits wait in an eight-flit buffer in arrival
// order. A read goes to its bank's queue, straight from the pin register when the buffer
// is empty. The beats of a write go to the fill buffer's write port, the first taking the
// lowest free write entry, and the second carries the request to the bank's queue.
// A first beat waits until its second beat has arrived, so a write cut short by a link
// loss is still whole in the buffer and is dropped there. The unit also holds the mesh
// link level, the count of requests not yet answered, and the request credits.
module slc_ingress (
  input  logic         clk,
  input  logic         rst_level_n,
  input  logic         scan_en,
  input  logic         link_ready,

  input  logic         mesh_req_valid,
  input  logic         mesh_req_opcode,
  input  logic [45:0]  mesh_req_addr,
  input  logic [3:0]   mesh_req_class,
  input  logic [7:0]   mesh_req_txid,
  input  logic         mesh_req_beat,
  input  logic [255:0] mesh_req_data,
  output logic         mesh_req_credit,
  output logic         mesh_up,
  input  logic         mesh_peer_up,

  output logic         mesh_link_up,
  output logic         mesh_active,
  input  logic         response_done,

  output logic [3:0]   queue_push,
  output logic         queue_write,
  output logic [43:0]  queue_addr,
  output logic [3:0]   queue_class,
  output logic [7:0]   queue_txid,
  output logic [3:0]   queue_fb_id,
  input  logic [3:0]   queue_ready,

  output logic         mesh_write_valid,
  output logic [3:0]   mesh_write_entry,
  output logic         mesh_write_beat,
  output logic [255:0] mesh_write_data,
  input  logic         fill_port_claim,

  input  logic         write_free_valid,
  input  logic [3:0]   write_free_entry
);

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  localparam int HEADER = 60;
  localparam int WIDTH = HEADER + 256;

  // Link level
  logic       mesh_up_q;
  logic       mesh_peer_up_q;
  logic       active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_up_q      <= 1'b0;
      mesh_peer_up_q <= 1'b0;
    end else begin
      mesh_up_q      <= link_ready;
      mesh_peer_up_q <= mesh_peer_up;
    end
  end

  assign mesh_up = mesh_up_q;
  assign mesh_link_up = mesh_up_q && mesh_peer_up_q;
  assign mesh_active = active_q && mesh_link_up;

  // Pin register
  logic              in_valid;
  logic [HEADER-1:0] in_header;
  logic [255:0]      in_data;
  logic              in_write;
  logic              in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= mesh_req_valid && mesh_link_up;
  end

  always_ff @(posedge clk) begin
    in_header <= {mesh_req_opcode, mesh_req_beat, mesh_req_addr, mesh_req_class, mesh_req_txid};
    in_data   <= mesh_req_data;
  end

  assign in_write = in_header[HEADER-1];
  assign in_beat = in_header[HEADER-2];

  // Request buffer
  logic [7:0][WIDTH-1:0] entry;
  logic [2:0]            write_pointer;
  logic [7:0]            header_select;
  logic [7:0]            data_select;
  logic [HEADER-1:0]     read_header;
  logic [255:0]          read_data;
  logic [3:0]            count;
  logic [3:0]            count_next;
  logic                  empty;
  logic                  store;
  logic                  take;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    slc_gated_register #(.WIDTH(WIDTH)) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (store && write_pointer == 3'(i)),
      .data_in  ({in_header, in_data}),
      .data_out (entry[i])
    );
  end

  // Oldest flit, picked by a one-hot pointer kept in two copies, one for the header bits
  // and one for the data bits, so that each drives fewer loads
  always_comb begin
    read_header = '0;
    read_data   = '0;
    for (int i = 0; i < 8; i++) begin
      read_header = read_header | (entry[i][WIDTH-1:256] & {HEADER{header_select[i]}});
      read_data   = read_data | (entry[i][255:0] & {256{data_select[i]}});
    end
  end

  // Head flit: the pin register when the buffer is empty, which serves reads only
  logic              head_valid;
  logic              head_from_pin;
  logic [HEADER-1:0] head_header;
  logic              head_write;
  logic              head_beat;
  logic [45:0]       head_addr;
  logic [3:0]        head_class;
  logic [7:0]        head_txid;
  logic [1:0]        head_bank;
  logic              follower;

  assign head_from_pin = empty;
  assign head_valid = !head_from_pin || in_valid;
  assign head_header = head_from_pin ? in_header : read_header;
  assign {head_write, head_beat, head_addr, head_class, head_txid} = head_header;
  assign head_bank = head_addr[1:0];
  assign follower = count > 4'd1 || (count == 4'd1 && in_valid);

  // Fill buffer write port, taken by a fill one cycle after its claim
  logic fill_port_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_port_busy <= 1'b0;
    else
      fill_port_busy <= fill_port_claim;
  end

  // Work on the head
  logic       orphan;
  logic       free_any;
  logic [3:0] free_entry;
  logic [3:0] open_entry;
  logic       do_read;
  logic       do_first;
  logic       do_second;
  logic       do_drop;
  logic       pop;

  assign do_read = head_valid && !head_write && queue_ready[head_bank];
  assign do_drop = !head_from_pin && head_write && !head_beat && orphan && !follower;
  assign do_first = !head_from_pin && head_write && !head_beat && follower && free_any && !fill_port_busy;
  assign do_second = !head_from_pin && head_write && head_beat && !fill_port_busy && queue_ready[head_bank];
  assign pop = do_read || do_first || do_second || do_drop;

  assign store = in_valid && !(head_from_pin && do_read);
  assign take = pop && !head_from_pin;
  assign count_next = count + 4'(store) - 4'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      header_select <= 8'b0000_0001;
      data_select   <= 8'b0000_0001;
      count         <= 4'd0;
      empty         <= 1'b1;
    end else begin
      if (store)
        write_pointer <= write_pointer + 3'd1;
      if (take) begin
        header_select <= {header_select[6:0], header_select[7]};
        data_select   <= {data_select[6:0], data_select[7]};
      end
      count <= count_next;
      empty <= count_next == 4'd0;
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

  empty_follows_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    empty == (count == 4'd0));
`endif

  // To the bank queues
  assign queue_push = (do_read || do_second) ? 4'b0001 << head_bank : 4'b0000;
  assign queue_write = head_write;
  assign queue_addr = head_addr[45:2];
  assign queue_class = head_class;
  assign queue_txid = head_txid;
  assign queue_fb_id = open_entry;

  // To the fill buffer's write port
  assign mesh_write_valid = do_first || do_second;
  assign mesh_write_entry = do_first ? free_entry : open_entry;
  assign mesh_write_beat = head_beat;
  assign mesh_write_data = read_data;

  // Write entries 0 to 11, lowest free first
  logic [11:0] free;

  always_comb begin
    free_entry = 4'd0;
    for (int i = 11; i >= 0; i--) begin
      if (free[i])
        free_entry = 4'(i);
    end
  end

  assign free_any = |free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      if (do_first)
        free[free_entry] <= 1'b0;
      if (write_free_valid)
        free[write_free_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (do_first)
      open_entry <= free_entry;
  end

  // A first beat without its second when the link falls is dropped once it is alone
  logic pin_write_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_write_open <= 1'b0;
      orphan         <= 1'b0;
    end else if (!mesh_link_up) begin
      pin_write_open <= 1'b0;
      orphan         <= (orphan || pin_write_open) && !do_drop;
    end else begin
      if (mesh_req_valid && mesh_req_opcode)
        pin_write_open <= !mesh_req_beat;
      if (do_drop)
        orphan <= 1'b0;
    end
  end

  // Requests accepted whole and not yet answered
  logic [8:0] outstanding;
  logic       whole;
  logic       drained;

  assign whole = in_valid && (!in_write || in_beat);
  assign drained = outstanding == 9'd0 && empty && !in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 9'd0;
    else
      outstanding <= outstanding + 9'(whole) - 9'(response_done);
  end

  // The link carries traffic again only when every older request has finished
  always_ff @(posedge clk) begin
    if (!rst_n)
      active_q <= 1'b0;
    else
      active_q <= mesh_link_up && (active_q || drained);
  end

  // Request credits: the whole count on activation, then one per freed flit buffer
  logic [3:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed     <= 4'd8;
      mesh_req_credit <= 1'b0;
    end else if (!mesh_active) begin
      credit_owed     <= 4'd8;
      mesh_req_credit <= 1'b0;
    end else begin
      credit_owed     <= credit_owed - 4'(credit_owed != 4'd0) + 4'(pop);
      mesh_req_credit <= credit_owed != 4'd0;
    end
  end

endmodule
