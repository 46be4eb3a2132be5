// Tag pipeline of the bank: issue, compare, decision and update.
// An operation issued at edge 0 reads its set's tag row at edge 0, registers the
// compare result at edge 1, decides and reads the data array at edge 2, and
// writes the new tag row and the data array at edge 3. Issue is refused at an
// edge one or three edges after another issue, so reads and writes never meet on
// a macro. An operation issued two edges after one of the same set reads the row
// before that operation writes it, so its compare puts that operation's updated
// ways into the macro output and its registered row takes the new row.
module slc_bank_tag_pipeline #(
  parameter  int WAYS = 16,
  localparam int GROUPS = (WAYS + 3) / 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bist_mode,
  input  logic [15:0]       over_target [3],
  input  logic              rsp_credit,
  output logic              walk_done,

  // Request buffer head
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [43:0]       request_line,
  input  logic [3:0]        request_class,
  input  logic [7:0]        request_txid,
  output logic              request_pop,

  // Replay queue
  input  logic              replay_ready,
  input  logic              replay_write,
  input  logic [43:0]       replay_line,
  input  logic [3:0]        replay_class,
  input  logic [7:0]        replay_txid,
  input  logic [3:0]        replay_count,
  output logic              replay_push,
  output logic [1:0]        replay_wait,
  output logic              replay_retry,
  output logic              replay_tried,
  output logic              replay_leave,
  input  logic              replay_left,
  output logic              retry_change,
  input  logic [7:0]        replay_match,
  input  logic [7:0]        writeback_match,

  // Operation in the compare cycle, also pushed to the replay queue
  output logic              operation_write,
  output logic [43:0]       operation_line,
  output logic [3:0]        operation_class,
  output logic [7:0]        operation_txid,
  output logic [43:0]       operation_queue_line,

  // Writeback and fill entries
  input  logic              writeback_any_free,
  input  logic [2:0]        writeback_free_index,
  output logic              writeback_allocate,
  output logic [43:0]       victim_line,
  input  logic              fill_any_free,
  input  logic [2:0]        fill_free_index,
  output logic              fill_allocate,
  input  logic [43:0]       fill_entry_line,
  input  logic [3:0]        fill_entry_class,
  input  logic              fill_entry_error,

  // Line registers
  input  logic              fill_ready,
  input  logic              fill_poison,
  input  logic              write_ready,
  output logic              fill_issue,
  output logic              fill_release,
  output logic              write_issue,
  output logic              write_release,

  // Evict register
  input  logic              evict_free,
  output logic              evict_allocate,
  output logic [2:0]        evict_id,
  output logic [43:0]       evict_addr,

  // Tag macros
  output logic              tag_ce,
  output logic              tag_we,
  output logic [5:0]        tag_addr,
  output logic [767:0]      tag_wdata,
  input  logic [767:0]      tag_rdata,

  // Data macros
  output logic [GROUPS-1:0] data_ce,
  output logic              data_we,
  output logic [7:0]        data_addr,
  output logic              data_from_fill,

  // Data path, valid in the cycle of the data write
  output logic              respond_read,
  output logic              respond_write,
  output logic              evict_read,
  output logic [GROUPS-1:0] read_select [9],
  output logic [7:0]        respond_txid,
  output logic              respond_poison,

  // Miss, occupancy and parity
  output logic              miss_valid,
  output logic [2:0]        miss_id,
  output logic [43:0]       miss_addr,
  output logic              occ_inc_valid,
  output logic [3:0]        occ_inc_class,
  output logic              occ_dec_valid,
  output logic [3:0]        occ_dec_class,
  output logic              err_parity
);

  localparam logic [1:0] KIND_FILL = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_NEW = 2'd2;

  localparam logic [2:0] STATE_CLEAN = 3'd1;
  localparam logic [2:0] STATE_DIRTY = 3'd2;
  localparam logic [2:0] STATE_PENDING = 3'd3;
  localparam logic [2:0] STATE_FILLED = 3'd4;
  localparam logic [2:0] STATE_POISONED = 3'd5;
  localparam logic [2:0] STATE_FILLED_POISONED = 3'd6;

  // Walk
  logic        walking;
  logic [11:0] walk_clear;
  logic [5:0]  walk_row;
  logic        bist_previous;

  // Issue
  logic [2:0]  response_credits;
  logic        slot_free;
  logic        credit_available;
  logic        replay_room;
  logic        request_held;
  logic        request_queued;
  logic        can_replay;
  logic        can_new;
  logic        issue_new;
  logic        issue;
  logic [1:0]  issue_kind;
  logic        issue_write;
  logic [43:0] issue_line;
  logic [3:0]  issue_class;
  logic [7:0]  issue_txid;

  // Clock gates
  logic        operation_clk;
  logic        row_clk;
  logic        update_clk;
  logic        evict_clk;

  // Compare stage
  logic        stage1_valid;
  logic        op_lookup;
  logic        op_new;
  logic        op_replay;
  logic        op_write;
  logic [37:0] op_tag;
  logic [5:0]  op_set;
  logic [3:0]  op_class;
  logic [7:0]  op_txid;
  logic        op_error;
  logic [2:0]  compare_bypass;
  logic        bypass_tag_match;
  logic [16:0] row_bypass;
  logic [37:0] compare_tag [3];
  logic [43:0] op_line;
  logic [43:0] op_queue_line;
  logic [15:0] bypass_replace;
  logic [15:0] bypass_clear;
  logic        credit_release;
  logic        issue_bypass;
  logic        issue_tag_match;
  logic [767:0] compare_row;
  logic [767:0] row_in;
  logic [767:0] new_row;
  logic [15:0] compare_hit;
  logic [15:0] compare_invalid;
  logic [15:0] compare_bad;
  logic [15:0] compare_pending;
  logic [15:0] compare_dirty;
  logic [15:0] compare_pick_over;
  logic [15:0] compare_pick_available;
  logic        compare_any_over;
  logic        compare_any_available;
  logic        compare_lru_bad;

  // Decision stage
  logic        stage2_valid;
  logic [767:0] row;
  logic [15:0] row_hit;
  logic [15:0] row_invalid;
  logic [15:0] row_bad;
  logic [15:0] row_scrub;
  logic [15:0] row_pick_over;
  logic [15:0] row_pick_available;
  logic        row_any_over;
  logic        row_any_available;
  logic        row_lru_bad;
  logic [15:0] row_pending;
  logic [15:0] row_tag_pick_over;
  logic [15:0] row_tag_pick_available;
  logic        row_any_hit;
  logic        row_hit_pending;
  logic        row_hit_conflict;
  logic        row_any_invalid;
  logic [15:0] row_dirty;
  logic [15:0] row_pick;
  logic        push_allowed;
  logic        lookup_blocked;
  logic [15:0] hit;
  logic        any_hit;
  logic [15:0] invalid_all;
  logic        any_invalid;
  logic [15:0] lowest_invalid;
  logic [15:0] victim;
  logic        victim_exists;
  logic [2:0]  hit_state;
  logic [3:0]  hit_class;
  logic [3:0]  pick_class;
  logic [37:0] pick_tag;
  logic [3:0]  over_class;
  logic [3:0]  available_class;
  logic [37:0] over_tag;
  logic [37:0] available_tag;
  logic [3:0]  invalid_index;
  logic        hit_pending;
  logic        victim_dirty;
  logic        waits_fill_entry;
  logic        waits_writeback;
  logic [3:0]  hit_index;
  logic [3:0]  victim_index;
  logic [3:0]  way_index;
  logic [3:0]  raw_hit_index;
  logic [3:0]  pick_over_index;
  logic [3:0]  pick_available_index;
  logic [1:0]  read_way;
  logic [GROUPS-1:0] way_group;
  logic        read_allowed;
  logic        hit_readable;
  logic [GROUPS-1:0] read_group_enable;
  logic        hit_conflict;
  logic        is_lookup;
  logic        forced_wait;
  logic        allocation_possible;
  logic        do_hit;
  logic        do_allocate;
  logic        do_fill;
  logic        proceed;
  logic [15:0] way_pick;
  logic        act;
  logic        lookup_waits;
  logic        class_moves;
  logic [2:0]  new_state;

  // Update stage
  logic        stage3_valid;
  logic [15:0] update_select;
  logic        update_select_act;
  logic        update_touched_act;
  logic        update_replace_act;
  logic [46:0] update_entry;
  logic [15:0] update_touched;
  logic [15:0] update_replace;
  logic [14:0] lru_new;
  logic [5:0]  update_set;
  logic [3:0]  update_way;
  logic [GROUPS-1:0] update_group [9];
  logic        update_data_write;
  logic        update_from_fill;
  logic        update_respond_read;
  logic        update_respond_write;
  logic        update_evict;
  logic        update_poison;
  logic [7:0]  update_txid;

  // Initialization walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_row <= '0;
      walk_done <= 1'b0;
      bist_previous <= 1'b0;
    end else begin
      bist_previous <= bist_mode;
      if (bist_mode) begin
        walking <= 1'b0;
        walk_row <= '0;
        walk_done <= 1'b0;
      end else if (bist_previous) begin
        walking <= 1'b1;
      end else if (walking) begin
        walk_row <= walk_row + 6'd1;
        if (walk_row == 6'd63) begin
          walking <= 1'b0;
          walk_done <= 1'b1;
        end
      end
    end
  end

  // The zeroing of the write data takes a copy of walking for every 64 bits of the row.
  always_ff @(posedge clk) begin
    if (!rst_n)
      walk_clear <= '1;
    else if (bist_mode)
      walk_clear <= '0;
    else if (bist_previous)
      walk_clear <= '1;
    else if (walking && walk_row == 6'd63)
      walk_clear <= '0;
  end

  // Issue choice
  assign slot_free = !stage1_valid && !stage3_valid && !walking && !bist_mode;
  assign credit_available = response_credits != 3'd0;
  assign replay_room = 5'(replay_count) + 5'(stage2_valid && op_new) < 5'd8;
  assign can_replay = credit_available;
  assign can_new = request_valid && !request_held && replay_room && credit_available
                   && (!request_write || write_ready);

  // An armed replay entry keeps new requests back until it has issued, so the
  // operation register's input mux follows registers alone.
  assign fill_issue = slot_free && fill_ready;
  assign replay_retry = slot_free && !fill_ready && replay_ready && can_replay;
  assign issue_new = slot_free && !fill_ready && !replay_ready && can_new;
  assign issue = fill_issue || replay_retry || issue_new;

  // Same line as a queued request
  // A new request is issued without waiting for the line compare against the
  // replay queue, and leaves the request buffer at the end of its compare cycle
  // only if no queued entry holds its line. Otherwise it does nothing, stays at
  // the head, and is held there until a request has left the queue. A request
  // that leaves in the cycle of that compare clears the hold, since its entry
  // may be the one that matched.
  assign request_queued = |replay_match;
  assign request_pop = stage1_valid && op_new && !request_queued;
  assign write_issue = request_pop && op_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_held <= 1'b0;
    else
      request_held <= !replay_left && (request_held || (stage1_valid && op_new && request_queued));
  end

  always_comb begin
    if (fill_ready) begin
      issue_kind = KIND_FILL;
      issue_write = 1'b0;
      issue_line = fill_entry_line;
      issue_class = fill_entry_class;
      issue_txid = request_txid;
    end else if (replay_ready) begin
      issue_kind = KIND_REPLAY;
      issue_write = replay_write;
      issue_line = replay_line;
      issue_class = replay_class;
      issue_txid = replay_txid;
    end else begin
      issue_kind = KIND_NEW;
      issue_write = request_write;
      issue_line = request_line;
      issue_class = request_class;
      issue_txid = request_txid;
    end
  end

  // Response reservation, given back one cycle after an operation waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credits <= 3'd6;
      credit_release <= 1'b0;
    end else begin
      response_credits <= response_credits - 3'(replay_retry || issue_new)
                          + 3'(credit_release) + 3'(rsp_credit);
      credit_release <= stage2_valid && lookup_waits;
    end
  end

  // Operation register
  // It loads at every edge that follows no issue, so it holds for the compare and
  // decision cycles of each operation without waiting for the issue choice. A
  // second copy of the line serves the writeback lookup and the entries, and a
  // third the replay queue's lookup, whose result pops the request buffer late
  // in the compare cycle. The tag compare takes a copy of the tag and of the
  // bypass flag for the ways of each tag macro, and the registered row a copy of
  // the bypass flag per way. For the bypass, the tag is compared here with the
  // one that the operation in the decision stage writes.
  slc_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (!stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    op_lookup <= issue_kind != KIND_FILL;
    op_new <= issue_kind == KIND_NEW;
    op_replay <= issue_kind == KIND_REPLAY;
    op_write <= issue_write;
    op_tag <= issue_line[43:6];
    op_set <= issue_line[5:0];
    op_class <= issue_class;
    op_txid <= issue_txid;
    op_error <= fill_entry_error || fill_poison;
    compare_bypass <= {3{issue_bypass}};
    bypass_tag_match <= issue_tag_match;
    row_bypass <= {17{issue_bypass}};
    for (int copy = 0; copy < 3; copy++)
      compare_tag[copy] <= issue_line[43:6];
    op_line <= issue_line;
    op_queue_line <= issue_line;
  end

  // Same set and tag as the operation in the decision stage, compared ahead of the issue mux
  assign issue_bypass = stage2_valid && (fill_ready ? fill_entry_line[5:0] == op_set
                                         : replay_ready ? replay_line[5:0] == op_set
                                         : request_line[5:0] == op_set);
  assign issue_tag_match = fill_ready ? fill_entry_line[43:6] == op_tag
                           : replay_ready ? replay_line[43:6] == op_tag
                           : request_line[43:6] == op_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  assign operation_write = op_write;
  assign operation_line = op_line;
  assign operation_class = op_class;
  assign operation_txid = op_txid;
  assign operation_queue_line = op_queue_line;

  // Compare
  // Under the bypass the macros return the previous operation's old row, as no
  // write reaches the set between its read and this one. Only its updated and
  // cleared ways and the LRU bits differ from the new row, so the compare takes
  // the ways straight from the macros and the per-way override puts those in.
  // The override has its own copy of the updated way, apart from the select that
  // drives the wide row.
  for (genvar w = 0; w < 16; w++) begin : g_bypass
    assign row_in[47*w +: 47] = row_bypass[w] ? new_row[47*w +: 47] : tag_rdata[47*w +: 47];
    assign bypass_replace[w] = compare_bypass[3*w/16] && update_replace_act && update_replace[w];
    assign bypass_clear[w] = compare_bypass[3*w/16] && row_scrub[w] && !(update_replace_act && update_replace[w]);
  end

  assign compare_row[751:0] = tag_rdata[751:0];
  assign compare_row[767:752] = compare_bypass[2] ? new_row[767:752] : tag_rdata[767:752];
  assign row_in[767:752] = row_bypass[16] ? new_row[767:752] : tag_rdata[767:752];

  slc_bank_tag_compare #(
    .WAYS (WAYS)
  ) u_compare (
    .row             (compare_row),
    .tag             (compare_tag),
    .over_target     (over_target),
    .replace         (bypass_replace),
    .clear           (bypass_clear),
    .entry_state     (update_entry[44:42]),
    .entry_class     (update_entry[41:38]),
    .entry_tag_match (bypass_tag_match),
    .hit             (compare_hit),
    .invalid         (compare_invalid),
    .bad             (compare_bad),
    .pending         (compare_pending),
    .dirty           (compare_dirty),
    .pick_over       (compare_pick_over),
    .pick_available  (compare_pick_available),
    .any_over        (compare_any_over),
    .any_available   (compare_any_available),
    .lru_bad         (compare_lru_bad)
  );

  slc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_in;
    row_hit <= compare_hit;
    row_invalid <= compare_invalid;
    row_bad <= compare_bad;
    row_scrub <= compare_bad;
    row_pick_over <= compare_pick_over;
    row_pick_available <= compare_pick_available;
    row_tag_pick_over <= compare_pick_over;
    row_tag_pick_available <= compare_pick_available;
    row_any_over <= compare_any_over;
    row_any_available <= compare_any_available;
    row_lru_bad <= compare_lru_bad;
    row_pending <= compare_pending;
    row_dirty <= compare_dirty;
    push_allowed <= op_new && !request_queued;
    lookup_blocked <= (op_new && request_queued) || |writeback_match;
    row_any_hit <= |(compare_hit & ~compare_bad);
    row_hit_pending <= |(compare_hit & ~compare_bad & compare_pending);
    row_hit_conflict <= |(compare_hit & compare_bad);
    row_any_invalid <= |(compare_invalid | compare_bad);
  end

  // Ways found
  // The reductions over the ways are registered with the compare results, and
  // the pick's tag, class and index are gathered for both walks and chosen after,
  // which keeps the walk choice off the sixteen-way muxes. The tag and class
  // gathers take their own copy of the picks, as each pick drives 42 of them.
  assign row_pick = row_any_over ? row_pick_over : row_pick_available;
  assign hit = row_hit & ~row_bad;
  assign any_hit = row_any_hit;
  assign invalid_all = row_invalid | row_bad;
  assign any_invalid = row_any_invalid;
  assign lowest_invalid = invalid_all & (~invalid_all + 16'd1);
  assign victim = any_invalid ? lowest_invalid : row_pick;
  assign victim_exists = any_invalid || row_any_available;
  assign hit_conflict = row_hit_conflict;

  always_comb begin
    hit_state = '0;
    hit_class = '0;
    over_class = '0;
    available_class = '0;
    over_tag = '0;
    available_tag = '0;
    hit_index = '0;
    invalid_index = '0;
    raw_hit_index = '0;
    pick_over_index = '0;
    pick_available_index = '0;
    for (int w = 0; w < 16; w++) begin
      raw_hit_index |= {4{row_hit[w]}} & 4'(w);
      pick_over_index |= {4{row_pick_over[w]}} & 4'(w);
      pick_available_index |= {4{row_pick_available[w]}} & 4'(w);
      hit_state |= {3{hit[w]}} & row[47*w+42 +: 3];
      hit_class |= {4{hit[w]}} & row[47*w+38 +: 4];
      over_class |= {4{row_tag_pick_over[w]}} & row[47*w+38 +: 4];
      available_class |= {4{row_tag_pick_available[w]}} & row[47*w+38 +: 4];
      over_tag |= {38{row_tag_pick_over[w]}} & row[47*w +: 38];
      available_tag |= {38{row_tag_pick_available[w]}} & row[47*w +: 38];
      hit_index |= {4{hit[w]}} & 4'(w);
      invalid_index |= {4{lowest_invalid[w]}} & 4'(w);
    end
  end

  assign pick_class = row_any_over ? over_class : available_class;
  assign pick_tag = row_any_over ? over_tag : available_tag;
  assign victim_index = any_invalid ? invalid_index
                        : row_any_over ? pick_over_index : pick_available_index;
  assign hit_pending = row_hit_pending;
  assign victim_dirty = !any_invalid && (row_any_over ? |(row_pick_over & row_dirty)
                                                      : |(row_pick_available & row_dirty));
  assign way_index = any_hit ? hit_index : victim_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_way_group
    assign way_group[g] = way_index[3:2] == 2'(g);
  end

  // Data read
  // The read is chosen from the registered tag matches and tree pick alone, ahead of
  // the decision, to leave the cycle for the wires to twenty macros. A dirty victim
  // is always the tree pick, and a matching way with bad parity makes the lookup
  // wait, so a read that is used is always of the way the decision takes.
  assign read_way = |row_hit ? raw_hit_index[1:0]
                    : row_any_over ? pick_over_index[1:0] : pick_available_index[1:0];
  assign read_allowed = stage2_valid && is_lookup && !lookup_blocked;
  assign hit_readable = !op_write && !(|(row_hit & row_pending));

  for (genvar g = 0; g < GROUPS; g++) begin : g_read_group
    logic dirty_over;
    logic dirty_available;

    assign dirty_over = |(row_pick_over[4*g +: 4] & row_dirty[4*g +: 4]);
    assign dirty_available = |(row_pick_available[4*g +: 4] & row_dirty[4*g +: 4]);
    assign read_group_enable[g] = read_allowed && (|row_hit ? hit_readable && |row_hit[4*g +: 4]
                                                  : !(|row_invalid) && (row_any_over ? dirty_over : dirty_available));
  end

  // Decision
  assign is_lookup = op_lookup;
  assign forced_wait = lookup_blocked || hit_conflict;
  assign allocation_possible = victim_exists && (!victim_dirty || (writeback_any_free && evict_free))
                               && (op_write || fill_any_free);
  assign do_hit = is_lookup && !forced_wait && any_hit && !hit_pending;
  assign do_allocate = is_lookup && !forced_wait && !any_hit && allocation_possible;
  assign do_fill = !is_lookup && hit_pending;
  assign proceed = do_hit || (do_allocate && op_write);
  assign lookup_waits = is_lookup && !proceed;
  assign way_pick = any_hit ? hit : victim;
  assign act = do_hit || do_fill || do_allocate;
  assign class_moves = do_hit && hit_class != op_class;

  // Only the request that waited for a fill can hit its filled line, as the
  // queue holds one request a line, so the hit makes the line clean.
  always_comb begin
    if (!is_lookup)
      new_state = op_error ? STATE_FILLED_POISONED : STATE_FILLED;
    else if (op_write)
      new_state = STATE_DIRTY;
    else if (!any_hit)
      new_state = STATE_PENDING;
    else if (hit_state == STATE_FILLED)
      new_state = STATE_CLEAN;
    else if (hit_state == STATE_FILLED_POISONED)
      new_state = STATE_POISONED;
    else
      new_state = hit_state;
  end

  // Effects at the decision edge
  assign replay_push = stage2_valid && lookup_waits && push_allowed;
  assign replay_tried = stage2_valid && op_replay;
  assign replay_leave = stage2_valid && proceed && op_replay;
  assign retry_change = stage2_valid && (!is_lookup || hit_conflict);
  assign writeback_allocate = stage2_valid && do_allocate && victim_dirty;
  assign evict_allocate = writeback_allocate;
  assign victim_line = {pick_tag, op_set};
  assign fill_allocate = stage2_valid && do_allocate && !op_write;

  // What a waiting lookup waits for, so that the queue retries it only when that may
  // have changed: 1 its own fill, 2 a fill entry, 3 a writeback entry or the evict
  // register, 0 anything else
  assign waits_fill_entry = !forced_wait && !any_hit && victim_exists && !op_write && !fill_any_free;
  assign waits_writeback = !forced_wait && !any_hit && victim_exists && victim_dirty
                           && !(writeback_any_free && evict_free) && (op_write || fill_any_free);
  assign replay_wait = fill_allocate ? 2'd1 : waits_fill_entry ? 2'd2 : waits_writeback ? 2'd3 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      occ_inc_valid <= 1'b0;
      occ_dec_valid <= 1'b0;
      err_parity <= 1'b0;
    end else begin
      miss_valid <= fill_allocate;
      occ_inc_valid <= stage2_valid && (do_allocate || class_moves);
      occ_dec_valid <= stage2_valid && ((do_allocate && !any_invalid) || class_moves);
      err_parity <= stage2_valid && (|row_bad || row_lru_bad);
    end
  end

  // A decrement comes from a hit that moves the class or from an allocation,
  // which finds no hit, so the hit alone picks its class, ahead of the decision.
  always_ff @(posedge clk) begin
    miss_id <= fill_free_index;
    miss_addr <= op_line;
    occ_inc_class <= op_class;
    occ_dec_class <= any_hit ? hit_class : pick_class;
  end

  // A dirty victim is always the tree pick, and the evict address loads while the
  // evict register is free, so neither waits for the decision.
  slc_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_free),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_id <= writeback_free_index;
    evict_addr <= victim_line;
  end

  // Update register
  slc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // The way that an operation updates and whether it updates one are registered
  // apart, so the late decision reaches three registers rather than 48 way selects.
  always_ff @(posedge update_clk) begin
    update_select <= way_pick;
    update_select_act <= act;
    update_touched_act <= act && is_lookup;
    update_replace_act <= act;
    update_entry <= {^{new_state, op_class}, ^op_tag, new_state, op_class, op_tag};
    update_touched <= way_pick;
    update_replace <= way_pick;
    update_set <= op_set;
    update_way <= way_index;
    // The group mux takes a one-hot copy of the group for each word of the line and one for
    // the check bytes, so no select drives more than 64 bits of the mux.
    for (int copy = 0; copy < 9; copy++)
      update_group[copy] <= way_group;
    update_data_write <= (proceed && op_write) || do_fill;
    update_from_fill <= !is_lookup;
    update_respond_read <= do_hit && !op_write;
    update_respond_write <= proceed && op_write;
    update_evict <= do_allocate && victim_dirty;
    update_poison <= hit_state == STATE_POISONED || hit_state == STATE_FILLED_POISONED;
    update_txid <= op_txid;
  end

  // New row: the updated way, bad entries cleared, the rest unchanged. The bad
  // ways come from a copy kept apart from the decision's.
  for (genvar w = 0; w < 16; w++) begin : g_new_row
    if (w < WAYS) begin : g_used
      assign new_row[47*w +: 47] = update_select_act && update_select[w] ? update_entry
                                   : row_scrub[w] ? 47'd0 : row[47*w +: 47];
    end else begin : g_absent
      assign new_row[47*w +: 47] = 47'd0;
    end
  end

  // Pseudo-LRU update: the nodes above a hit or allocated way point away from it.
  // The touched way has its own register, apart from the wide row's select.
  for (genvar depth = 0; depth < 4; depth++) begin : g_lru_depth
    for (genvar prefix = 0; prefix < (1 << depth); prefix++) begin : g_lru_node
      localparam int NODE = (1 << depth) - 1 + prefix;
      localparam int HALF = 8 >> depth;

      assign lru_new[NODE] = update_touched_act && |update_touched[2*prefix*HALF +: HALF] ? 1'b1
                             : update_touched_act && |update_touched[(2*prefix+1)*HALF +: HALF] ? 1'b0
                             : row[752 + NODE];
    end
  end

  assign new_row[767:752] = {^lru_new, lru_new};

  assign fill_release = stage3_valid && update_from_fill;
  assign write_release = stage3_valid && update_respond_write;

  // Tag macros
  assign tag_ce = walking || issue || stage3_valid;
  assign tag_we = walking || stage3_valid;
  assign tag_addr = walking ? walk_row : stage3_valid ? update_set : issue_line[5:0];

  for (genvar part = 0; part < 12; part++) begin : g_tag_wdata
    assign tag_wdata[64*part +: 64] = walk_clear[part] ? 64'd0 : new_row[64*part +: 64];
  end

  // Data macros
  for (genvar g = 0; g < GROUPS; g++) begin : g_data_enable
    assign data_ce[g] = read_group_enable[g]
                        || (stage3_valid && update_data_write && update_way[3:2] == 2'(g));
  end

  assign data_we = stage3_valid;
  assign data_addr = stage3_valid ? {update_set, update_way[1:0]} : {op_set, read_way};
  assign data_from_fill = update_from_fill;

  // Data path
  assign respond_read = stage3_valid && update_respond_read;
  assign respond_write = stage3_valid && update_respond_write;
  assign evict_read = stage3_valid && update_evict;
  assign read_select = update_group;
  assign respond_txid = update_txid;
  assign respond_poison = update_poison;

`ifndef SYNTHESIS
  // The checks run from the unit's reset until the next scan shift, because the state before
  // the reset is arbitrary, and in shift the top's registers send scan data.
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

  // The lookup issued two edges after a dirty victim is taken must find it in the
  // writeback entries, as the tag row it reads no longer holds the victim.
  victim_recorded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    $past(writeback_allocate) && stage1_valid && op_lookup && op_line == $past(victim_line) |-> |writeback_match);
`endif

endmodule
