// Writeback buffer: entry 8k+i holds bank k's writeback entry i. The banks' evict
// requests are registered where they arrive and granted in turn, at most one grant every
// two cycles so that the beats of two victims never meet, and each victim's address is
// taken into the writeback table at the grant. Lines go to memory in the order their data arrived, corrected on the way out,
// with poison on a beat that holds an uncorrectable word. A line stays in the table until
// memory acknowledges it, and is sent again if the memory link goes down first.
module slc_writeback_buffer (
  input  logic                clk,
  input  logic                rst_level_n,
  input  logic                scan_en,

  input  logic                bist_mode,
  input  logic                bist_op_valid,
  input  logic                bist_op_write,
  input  logic [7:0]          bist_op_addr,
  input  logic                bist_op_data,
  input  logic                bist_op_clear,
  output logic [4:0]          bist_fail,

  input  logic [3:0]          evict_valid,
  input  logic [3:0][2:0]     evict_id,
  input  logic [3:0][43:0]    evict_addr,
  output logic [3:0]          evict_grant,
  input  logic [3:0]          evict_beat_valid,
  input  logic [3:0]          evict_beat,
  input  logic [3:0][287:0]   evict_data,
  output logic [3:0]          wb_ack_valid,
  output logic [2:0]          wb_ack_id,

  input  logic                mem_link_up,
  input  logic                write_credit_ok,
  output logic                write_credit_take,
  output logic                write_valid,
  output logic [4:0]          write_id,
  output logic [45:0]         write_addr,
  output logic                write_beat,
  output logic                write_poison,
  output logic [255:0]        write_data,
  input  logic                ack_valid,
  input  logic [4:0]          ack_id,
  output logic                corrected_event,
  output logic                uncorrectable_event
);

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  // Evict requests, registered as they arrive from the banks
  logic [3:0]       request_valid;
  logic [3:0][2:0]  request_id;
  logic [3:0][43:0] request_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 4'b0000;
    else
      request_valid <= evict_valid;
  end

  always_ff @(posedge clk) begin
    request_id   <= evict_id;
    request_addr <= evict_addr;
  end

  // Evict grants. A granted bank is passed over until its second beat, since its
  // evict_valid falls only with the first.
  logic [3:0]      busy;
  logic [3:0]      half;
  logic [3:0][2:0] grant_id;
  logic [3:0]      eligible;
  logic [1:0]      grant_turn;
  logic [1:0]      grant_bank;
  logic            grant;
  logic            grant_gap;

  for (genvar k = 0; k < 4; k++) begin : g_eligible
    assign eligible[k] = request_valid[k] && !busy[k];
  end

  always_comb begin
    grant_bank = grant_turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[2'(grant_turn + 2'(offset))])
        grant_bank = 2'(grant_turn + 2'(offset));
    end
  end

  assign grant = |eligible && !grant_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_grant <= 4'b0000;
      grant_gap   <= 1'b0;
      grant_turn  <= 2'd0;
      busy        <= 4'b0000;
      half        <= 4'b0000;
    end else begin
      evict_grant <= grant ? 4'b0001 << grant_bank : 4'b0000;
      grant_gap   <= grant;
      if (grant)
        grant_turn <= grant_bank + 2'd1;
      for (int k = 0; k < 4; k++) begin
        if (grant && grant_bank == 2'(k))
          busy[k] <= 1'b1;
        if (evict_beat_valid[k]) begin
          half[k] <= !half[k];
          if (half[k])
            busy[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (grant && grant_bank == 2'(k))
        grant_id[k] <= request_id[k];
    end
  end

  // Writeback table addresses, taken from the bank at the grant
  logic [31:0][43:0] table_addr;

  for (genvar e = 0; e < 32; e++) begin : g_table
    slc_gated_register #(.WIDTH(44)) u_addr (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (grant && grant_bank == 2'(e / 8) && request_id[e / 8] == 3'(e % 8)),
      .data_in  (request_addr[e / 8]),
      .data_out (table_addr[e])
    );
  end

  // Beat capture into the write register of the array
  logic         capture;
  logic [1:0]   capture_bank;
  logic         capture_beat;
  logic [287:0] capture_data;
  logic         store_valid;
  logic         store_last;
  logic [5:0]   store_row;
  logic [287:0] store_data;

  assign capture = |evict_beat_valid;

  always_comb begin
    capture_bank = 2'd0;
    capture_beat = 1'b0;
    capture_data = '0;
    for (int k = 0; k < 4; k++) begin
      if (evict_beat_valid[k]) begin
        capture_bank = 2'(k);
        capture_beat = evict_beat[k];
      end
      capture_data = capture_data | (evict_data[k] & {288{evict_beat_valid[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_valid <= 1'b0;
    else
      store_valid <= capture;
  end

  always_ff @(posedge clk) begin
    store_last <= half[capture_bank];
    store_row  <= {capture_bank, grant_id[capture_bank], capture_beat};
    store_data <= capture_data;
  end

  // Send order: lines in the order their last beat reached the array
  logic [31:0][4:0] order;
  logic [4:0]       order_write;
  logic [4:0]       order_read;
  logic [5:0]       order_count;
  logic             order_push;
  logic             order_pop;

  assign order_push = store_valid && store_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 5'd0;
      order_read  <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (order_push)
        order_write <= order_write + 5'd1;
      if (order_pop)
        order_read <= order_read + 5'd1;
      order_count <= order_count + 6'(order_push) - 6'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push)
      order[order_write] <= store_row[5:1];
  end

  // Entry state: sent and waiting for the acknowledge, or to be sent again
  logic [31:0] sent;
  logic [31:0] resend;
  logic        resend_any;
  logic [4:0]  resend_entry;
  logic        ack_take;

  always_comb begin
    resend_entry = 5'd0;
    for (int e = 31; e >= 0; e--) begin
      if (resend[e])
        resend_entry = 5'(e);
    end
  end

  assign resend_any = |resend;
  assign ack_take = ack_valid && mem_link_up && sent[ack_id];

  // Next line to send, registered. A line starts at most every second cycle, so the
  // choice is fresh again by the time the sequencer can start the next one.
  logic       next_valid;
  logic       next_resend;
  logic [4:0] next_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_valid <= 1'b0;
    else
      next_valid <= resend_any || order_count != 6'd0;
  end

  always_ff @(posedge clk) begin
    next_resend <= resend_any;
    next_entry  <= resend_any ? resend_entry : order[order_read];
  end

  // Send sequencer: beat 0 in the start cycle, beat 1 with the next write credit
  // No line starts while a second beat waits, so nothing comes between the two.
  logic         write_start;
  logic         second;
  logic         second_send;
  logic [4:0]   second_entry;
  logic         read_en;
  logic [5:0]   read_addr;
  logic [287:0] read_data;
  logic [31:0]  read_spare_unused;

  assign write_start = !second && next_valid && write_credit_ok;
  assign second_send = second && write_credit_ok;
  assign write_credit_take = write_start || second_send;
  assign order_pop = write_start && !next_resend;
  assign read_en = write_credit_take;
  assign read_addr = second ? {second_entry, 1'b1} : {next_entry, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_link_up)
      second <= 1'b0;
    else
      second <= write_start || (second && !second_send);
  end

  always_ff @(posedge clk) begin
    if (write_start)
      second_entry <= next_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent   <= '0;
      resend <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        if (!mem_link_up) begin
          if (sent[e] || (second && second_entry == 5'(e))) begin
            sent[e]   <= 1'b0;
            resend[e] <= 1'b1;
          end
        end else begin
          if (write_start && next_resend && next_entry == 5'(e))
            resend[e] <= 1'b0;
          if (second_send && second_entry == 5'(e))
            sent[e] <= 1'b1;
          if (ack_take && ack_id == 5'(e))
            sent[e] <= 1'b0;
        end
      end
    end
  end

  // Acknowledge to the owning bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      wb_ack_valid <= 4'b0000;
    else
      wb_ack_valid <= ack_take ? 4'b0001 << ack_id[4:3] : 4'b0000;
  end

  always_ff @(posedge clk) begin
    wb_ack_id <= ack_id[2:0];
  end

  // Correction toward memory, from a register behind the array's read data
  logic         read_valid;
  logic [4:0]   read_entry;
  logic         read_beat;
  logic         flit_valid;
  logic [4:0]   flit_entry;
  logic         flit_beat;
  logic [287:0] flit_data;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      flit_valid <= 1'b0;
    end else begin
      read_valid <= read_en;
      flit_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= second ? second_entry : next_entry;
    read_beat  <= second;
    flit_entry <= read_entry;
    flit_beat  <= read_beat;
    flit_data  <= read_data;
  end

  for (genvar w = 0; w < 4; w++) begin : g_decode
    slc_secded_decode u_decode (
      .data           (flit_data[64 * w +: 64]),
      .check          (flit_data[256 + 8 * w +: 8]),
      .corrected_data (write_data[64 * w +: 64]),
      .corrected      (word_corrected[w]),
      .uncorrectable  (word_uncorrectable[w])
    );
  end

  assign write_valid = flit_valid;
  assign write_id = flit_entry;
  assign write_addr = {table_addr[flit_entry], flit_entry[4:3]};
  assign write_beat = flit_beat;
  assign write_poison = |word_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      corrected_event     <= flit_valid && |word_corrected;
      uncorrectable_event <= flit_valid && |word_uncorrectable;
    end
  end

  // Buffer array
  slc_buffer_array u_array (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_clear (bist_op_clear),
    .fail          (bist_fail),
    .write_en      (store_valid),
    .write_addr    (store_row),
    .write_data    ({32'd0, store_data}),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_data     ({read_spare_unused, read_data})
  );

endmodule
