// Fill buffer: 32 two-beat entries in one buffer array, entries 0 to 11 for mesh write
// data and 12+5k to 16+5k for bank k's read misses. The single write port takes memory
// fills first and mesh write beats in the cycles left over, and encodes each beat's check
// bits on the way into the array. The address table keeps each read miss until its fill
// has fully arrived, and marks it for a new read command whenever the memory link is down.
// The next read command is chosen here, banks in turn, and registered toward the memory
// link. The read port serves the banks' pulls in turn, both beats on consecutive cycles,
// onto a line bus shared by the four banks. A fill beat waits a cycle in a stage register
// before it takes the write port, so that the ingress at the north edge learns a cycle
// ahead, from its own copy of the fill's valid bit, that the port is taken.
module slc_fill_buffer (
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

  input  logic                mem_link_up,
  input  logic                fill_valid,
  input  logic [4:0]          fill_id,
  input  logic                fill_beat,
  input  logic                fill_error,
  input  logic [255:0]        fill_data,
  output logic                fill_port_claim,
  output logic                fill_error_event,

  input  logic                mesh_write_valid,
  input  logic [3:0]          mesh_write_entry,
  input  logic                mesh_write_beat,
  input  logic [255:0]        mesh_write_data,
  output logic                write_free_valid,
  output logic [3:0]          write_free_entry,

  output logic                command_valid,
  output logic [4:0]          command_entry,
  output logic [1:0]          command_bank,
  output logic [43:0]         command_addr,
  input  logic                command_issue,

  input  logic [3:0]          miss_valid,
  input  logic [3:0][2:0]     miss_id,
  input  logic [3:0][43:0]    miss_addr,
  output logic [3:0]          fill_done_valid,
  output logic [2:0]          fill_done_id,
  output logic                fill_done_error,

  input  logic [3:0]          pull_valid,
  input  logic [3:0][4:0]     pull_id,
  output logic [3:0]          line_valid,
  output logic                line_beat,
  output logic [287:0]        line_data,
  output logic                line_poison
);

  localparam int WRITE_ENTRIES = 12;
  localparam int BANK_ENTRIES = 5;
  localparam int READ_ENTRIES = 4 * BANK_ENTRIES;

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  // Fill stage
  logic         stage_valid;
  logic [4:0]   stage_id;
  logic         stage_beat;
  logic         stage_error;
  logic [255:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= fill_valid;
  end

  always_ff @(posedge clk) begin
    stage_id    <= fill_id;
    stage_beat  <= fill_beat;
    stage_error <= fill_error;
    stage_data  <= fill_data;
  end

  assign fill_port_claim = fill_valid;

  // Read entry table, entry r at fill buffer entry WRITE_ENTRIES+r
  logic [READ_ENTRIES-1:0]       outstanding;
  logic [READ_ENTRIES-1:0]       pending;
  logic [READ_ENTRIES-1:0]       error;
  logic [READ_ENTRIES-1:0][1:0]  beat_seen;
  logic [READ_ENTRIES-1:0]       allocate;
  logic [READ_ENTRIES-1:0][43:0] table_addr;
  logic [READ_ENTRIES-1:0]       fill_match;
  logic [READ_ENTRIES-1:0]       command_match;
  logic [READ_ENTRIES-1:0]       fill_other_seen;
  logic [3:0]                    fill_bank;
  logic [2:0]                    fill_bank_entry;
  logic                          fill_entry_error;
  logic                          fill_accept;
  logic                          fill_complete;

  assign fill_accept = stage_valid && mem_link_up && |(fill_match & outstanding);
  assign fill_complete = fill_accept && |(fill_match & fill_other_seen);
  assign fill_error_event = fill_accept && stage_error;

  for (genvar r = 0; r < READ_ENTRIES; r++) begin : g_read_entry
    assign allocate[r] = miss_valid[r / BANK_ENTRIES] && miss_id[r / BANK_ENTRIES] == 3'(r % BANK_ENTRIES);
    assign fill_match[r] = stage_id == 5'(WRITE_ENTRIES + r);
    assign command_match[r] = command_entry == 5'(WRITE_ENTRIES + r);
    assign fill_other_seen[r] = beat_seen[r][!stage_beat];

    slc_gated_register #(.WIDTH(44)) u_addr (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (allocate[r]),
      .data_in  (miss_addr[r / BANK_ENTRIES]),
      .data_out (table_addr[r])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[r] <= 1'b0;
        pending[r]     <= 1'b0;
        error[r]       <= 1'b0;
        beat_seen[r]   <= 2'b00;
      end else if (allocate[r]) begin
        outstanding[r] <= 1'b1;
        pending[r]     <= 1'b1;
        error[r]       <= 1'b0;
        beat_seen[r]   <= 2'b00;
      end else if (!mem_link_up) begin
        if (outstanding[r]) begin
          pending[r]   <= 1'b1;
          error[r]     <= 1'b0;
          beat_seen[r] <= 2'b00;
        end
      end else begin
        if (command_issue && command_match[r])
          pending[r] <= 1'b0;
        if (fill_accept && fill_match[r]) begin
          beat_seen[r][stage_beat] <= 1'b1;
          error[r] <= error[r] || stage_error;
          if (beat_seen[r][!stage_beat])
            outstanding[r] <= 1'b0;
        end
      end
    end
  end

  // Owning bank and bank entry of the staged fill
  always_comb begin
    fill_bank        = 4'b0000;
    fill_bank_entry  = 3'd0;
    fill_entry_error = 1'b0;
    for (int r = 0; r < READ_ENTRIES; r++) begin
      fill_bank[r / BANK_ENTRIES] = fill_bank[r / BANK_ENTRIES] | fill_match[r];
      fill_bank_entry  = fill_bank_entry | (3'(r % BANK_ENTRIES) & {3{fill_match[r]}});
      fill_entry_error = fill_entry_error | (error[r] && fill_match[r]);
    end
  end

  // Next read command. The entry on offer now is left out, since the memory link may be
  // sending it in this cycle. If it is not sent it stays pending and comes round again.
  logic [READ_ENTRIES-1:0]      command_candidate;
  logic [3:0]                   bank_candidate;
  logic [3:0][BANK_ENTRIES-1:0] way_first;
  logic [3:0]                   bank_first;
  logic [READ_ENTRIES-1:0]      pick;
  logic [1:0]                   command_turn;
  logic [1:0]                   turn_now;
  logic [4:0]                   pick_entry;
  logic [1:0]                   pick_bank;
  logic [43:0]                  pick_addr;

  assign command_candidate = pending & ~(command_valid ? command_match : '0);
  assign turn_now = command_valid ? command_bank + 2'd1 : command_turn;

  // Lowest candidate of each bank, and the first bank with one from the turn on
  for (genvar k = 0; k < 4; k++) begin : g_bank_candidate
    logic [BANK_ENTRIES-1:0] bank_candidates;

    assign bank_candidates = command_candidate[BANK_ENTRIES * k +: BANK_ENTRIES];
    assign bank_candidate[k] = |bank_candidates;
    assign way_first[k] = bank_candidates & ~(bank_candidates - BANK_ENTRIES'(1));
    assign pick[BANK_ENTRIES * k +: BANK_ENTRIES] = way_first[k] & {BANK_ENTRIES{bank_first[k]}};
  end

  always_comb begin
    bank_first = 4'b0000;
    for (int offset = 3; offset >= 0; offset--) begin
      if (bank_candidate[2'(turn_now + 2'(offset))])
        bank_first = 4'b0001 << 2'(turn_now + 2'(offset));
    end
  end

  always_comb begin
    pick_entry = 5'd0;
    pick_bank  = 2'd0;
    pick_addr  = '0;
    for (int r = 0; r < READ_ENTRIES; r++) begin
      pick_entry = pick_entry | (5'(WRITE_ENTRIES + r) & {5{pick[r]}});
      pick_bank  = pick_bank | (2'(r / BANK_ENTRIES) & {2{pick[r]}});
      pick_addr  = pick_addr | (table_addr[r] & {44{pick[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_turn  <= 2'd0;
    end else begin
      command_valid <= |bank_candidate;
      command_turn  <= turn_now;
    end
  end

  always_ff @(posedge clk) begin
    command_entry <= pick_entry;
    command_bank  <= pick_bank;
    command_addr  <= pick_addr;
  end

  // Fill done to the owning bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_done_valid <= 4'b0000;
    else
      fill_done_valid <= fill_complete ? fill_bank : 4'b0000;
  end

  always_ff @(posedge clk) begin
    fill_done_id    <= fill_bank_entry;
    fill_done_error <= fill_entry_error || stage_error;
  end

  // Write port: fills first, mesh beats when no fill is waiting
  logic         write_valid;
  logic [5:0]   write_row;
  logic         write_flag;
  logic [255:0] write_data;
  logic [31:0]  write_check;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= fill_accept || mesh_write_valid;
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      write_row  <= {stage_id, stage_beat};
      write_flag <= fill_entry_error || stage_error;
      write_data <= stage_data;
    end else begin
      write_row  <= {1'b0, mesh_write_entry, mesh_write_beat};
      write_flag <= 1'b0;
      write_data <= mesh_write_data;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_encode
    slc_secded_encode u_encode (
      .data  (write_data[64 * w +: 64]),
      .check (write_check[8 * w +: 8])
    );
  end

  // Pulls, one bank at a time, the next one chosen a cycle ahead. A pull takes two
  // cycles, so the choice is fresh again by the time the next pull can start.
  logic [3:0]      pull_pending;
  logic [3:0][4:0] pull_entry;
  logic [1:0]      pull_turn;
  logic [1:0]      choice;
  logic            next_valid;
  logic [1:0]      next_bank;
  logic [4:0]      next_entry;
  logic            grant;
  logic            second;
  logic [4:0]      second_entry;
  logic [1:0]      second_bank;
  logic            read_en;
  logic [5:0]      read_addr;
  logic [288:0]    read_data;
  logic [30:0]     read_spare_unused;

  always_comb begin
    choice = pull_turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (pull_pending[2'(pull_turn + 2'(offset))])
        choice = 2'(pull_turn + 2'(offset));
    end
  end

  assign grant = !second && next_valid;
  assign read_en = grant || second;
  assign read_addr = second ? {second_entry, 1'b1} : {next_entry, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_pending <= 4'b0000;
      pull_turn    <= 2'd0;
      next_valid   <= 1'b0;
      second       <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (pull_valid[k])
          pull_pending[k] <= 1'b1;
        else if (grant && next_bank == 2'(k))
          pull_pending[k] <= 1'b0;
      end
      if (grant)
        pull_turn <= next_bank + 2'd1;
      next_valid <= |pull_pending;
      second     <= grant;
    end
  end

  always_ff @(posedge clk) begin
    next_bank  <= choice;
    next_entry <= pull_entry[choice];
  end

  // A bank does not know its own index, so it names its read entry i as 16+i, which is
  // entry 12+5k+i here.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pull_valid[k])
        pull_entry[k] <= pull_id[k][4] ? 5'(WRITE_ENTRIES + BANK_ENTRIES * k) + 5'(pull_id[k][2:0]) : pull_id[k];
    end
    if (grant) begin
      second_entry <= next_entry;
      second_bank  <= next_bank;
    end
  end

  // A write entry is free again once its second beat has been read
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_free_valid <= 1'b0;
    else
      write_free_valid <= second && second_entry < 5'(WRITE_ENTRIES);
  end

  always_ff @(posedge clk) begin
    write_free_entry <= second_entry[3:0];
  end

  // Line bus, one cycle after the array read. Each row's flag holds the errors of the
  // beats written up to it, so the flags of the two beats together give the entry's.
  logic       read_valid;
  logic [1:0] read_bank;
  logic       read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      line_valid <= 4'b0000;
    end else begin
      read_valid <= read_en;
      line_valid <= read_valid ? 4'b0001 << read_bank : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    read_bank   <= second ? second_bank : next_bank;
    read_beat   <= second;
    line_beat   <= read_beat;
    line_poison <= read_data[288];
    line_data   <= read_data[287:0];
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

  // A write entry outside the write pool would overwrite a bank's read miss
  mesh_write_in_pool: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    mesh_write_valid |-> mesh_write_entry < 4'(WRITE_ENTRIES));

  for (genvar k = 0; k < 4; k++) begin : g_pull_check
    pull_in_pool: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      pull_valid[k] |-> (pull_id[k][4] ? pull_id[k][3] == 1'b0 && pull_id[k][2:0] < 3'(BANK_ENTRIES)
                                       : pull_id[k] < 5'(WRITE_ENTRIES)));
  end
`endif

  // Buffer array: data, check bits, and the error flag in spare bit 288
  slc_buffer_array u_array (
    .clk           (clk),
    .bist_mode     (bist_mode),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_clear (bist_op_clear),
    .fail          (bist_fail),
    .write_en      (write_valid),
    .write_addr    (write_row),
    .write_data    ({31'd0, write_flag, write_check, write_data}),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_data     ({read_spare_unused, read_data})
  );

endmodule
