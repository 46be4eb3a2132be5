// Bank with twelve ways against a model of its sets and victim choice
`timescale 1ns/1ps
module slc_bank_ways_tb;

  localparam int WAYS = 12;
  localparam int GROUPS = (WAYS + 3) / 4;
  localparam int MACROS = 3 + 5 * GROUPS;
  localparam int SETS = 64;
  localparam int CLASSES = 16;
  localparam int REQUEST_CREDITS = 4;
  localparam int RESPONSE_ENTRIES = 6;
  localparam int WRITE_ENTRIES = 12;
  localparam int FILL_ENTRIES = 5;
  localparam int WRITEBACK_ENTRIES = 8;
  localparam int QUIET_CYCLES = 12;
  localparam int WALK_CYCLES = 200;
  localparam int STALL_CYCLES = 3000;
  localparam longint RUN_CYCLES = 600_000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Bank ports
  logic               scan_en = 1'b0;
  logic [3:0]         scan_in = '0;
  logic [3:0]         scan_out;
  logic               bist_mode = 1'b0;
  logic               bist_op_valid = 1'b0;
  logic               bist_op_write = 1'b0;
  logic [7:0]         bist_op_addr = '0;
  logic               bist_op_data = 1'b0;
  logic [MACROS-1:0]  bist_fail;
  logic               bist_op_clear = 1'b0;
  logic               walk_done;

  logic               req_valid = 1'b0;
  logic               req_write = 1'b0;
  logic [43:0]        req_addr = '0;
  logic [3:0]         req_class = '0;
  logic [7:0]         req_txid = '0;
  logic [3:0]         req_fb_id = '0;
  logic               req_credit;

  logic               rsp_valid;
  logic               rsp_write;
  logic [7:0]         rsp_txid;
  logic               rsp_beat;
  logic               rsp_error;
  logic [255:0]       rsp_data;
  logic               rsp_credit = 1'b0;

  logic               miss_valid;
  logic [2:0]         miss_id;
  logic [43:0]        miss_addr;
  logic               fill_done_valid = 1'b0;
  logic [2:0]         fill_done_id = '0;
  logic               fill_done_error = 1'b0;

  logic               pull_valid;
  logic [4:0]         pull_id;
  logic               line_valid = 1'b0;
  logic               line_beat = 1'b0;
  logic [287:0]       line_data = '0;
  logic               line_poison = 1'b0;

  logic               evict_valid;
  logic [2:0]         evict_id;
  logic [43:0]        evict_addr;
  logic               evict_grant = 1'b0;
  logic               evict_beat_valid;
  logic               evict_beat;
  logic [287:0]       evict_data;
  logic               wb_ack_valid = 1'b0;
  logic [2:0]         wb_ack_id = '0;

  logic               occ_inc_valid;
  logic [3:0]         occ_inc_class;
  logic               occ_dec_valid;
  logic [3:0]         occ_dec_class;
  logic [15:0]        over_target = '0;

  logic               err_corrected;
  logic               err_uncorrectable;
  logic               err_parity;

  slc_bank #(.WAYS(WAYS)) dut (.*);

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Failures
  // The first mismatch ends the run, since the model and the bank part ways there.
  task automatic fail(input string message);
    $error("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // Check bytes
  logic [7:0] columns [64];

  initial begin
    int j;
    j = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        columns[j] = 8'(value);
        j++;
      end
    end
    for (int k = 56; k < 64; k++) begin
      columns[k] = 8'({8'h1F, 8'h1F} >> (8 - (k - 56)));
    end
  end

  function automatic logic [7:0] check_byte(input logic [63:0] word);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      if (word[j])
        check ^= columns[j];
    end
    return check;
  endfunction

  function automatic logic [287:0] stored_beat(input logic [511:0] line, input int beat);
    logic [287:0] flit;
    flit[255:0] = line[256*beat +: 256];
    for (int w = 0; w < 4; w++) begin
      flit[256 + 8*w +: 8] = check_byte(line[256*beat + 64*w +: 64]);
    end
    return flit;
  endfunction

  // Memory
  logic [511:0] memory_model [logic [43:0]];
  logic [511:0] memory_store [logic [43:0]];

  function automatic logic [511:0] first_contents(input logic [43:0] line);
    logic [511:0] data;
    logic [63:0] x;
    x = {20'h5A5A5, line} ^ 64'h9E37_79B9_7F4A_7C15;
    for (int w = 0; w < 8; w++) begin
      x = x * 64'hD134_2543_DE82_EF95 + 64'd1442695040888963407;
      data[64*w +: 64] = x ^ (x >> 29);
    end
    return data;
  endfunction

  function automatic logic [511:0] model_memory(input logic [43:0] line);
    return memory_model.exists(line) ? memory_model[line] : first_contents(line);
  endfunction

  function automatic logic [511:0] stored_memory(input logic [43:0] line);
    return memory_store.exists(line) ? memory_store[line] : first_contents(line);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = $urandom();
    end
    return data;
  endfunction

  // Model of the sets
  bit           way_valid [SETS][WAYS];
  bit           way_dirty [SETS][WAYS];
  logic [37:0]  way_tag [SETS][WAYS];
  logic [3:0]   way_class [SETS][WAYS];
  logic [511:0] way_data [SETS][WAYS];
  logic [14:0]  tree [SETS];

  // Tree walk over the candidate ways. A subtree without candidates is passed over,
  // which at twelve ways is always the case for node 6 (ways 12 to 15).
  function automatic int tree_walk(input logic [14:0] bits, input logic [15:0] candidates,
                                   output bit turned_from_absent);
    int node;
    int low;
    int size;
    bit right;
    bit left_any;
    bit right_any;
    node = 0;
    low = 0;
    size = 16;
    turned_from_absent = 1'b0;
    for (int level = 0; level < 4; level++) begin
      size = size / 2;
      left_any = 1'b0;
      right_any = 1'b0;
      for (int w = 0; w < size; w++) begin
        left_any |= candidates[low + w];
        right_any |= candidates[low + size + w];
      end
      right = bits[node];
      if (right && !right_any) begin
        right = 1'b0;
        if (low + size >= WAYS)
          turned_from_absent = 1'b1;
      end else if (!right && !left_any) begin
        right = 1'b1;
      end
      if (right)
        low = low + size;
      node = right ? 2 * node + 2 : 2 * node + 1;
    end
    return low;
  endfunction

  function automatic logic [14:0] tree_touch(input logic [14:0] bits, input int way);
    int node;
    bit right;
    node = 0;
    for (int level = 0; level < 4; level++) begin
      right = way[3 - level];
      bits[node] = !right;
      node = right ? 2 * node + 2 : 2 * node + 1;
    end
    return bits;
  endfunction

  // Operations and what the bank must show for each
  typedef struct {
    bit           write;
    logic [43:0]  line;
    logic [3:0]   class_id;
    logic [511:0] data;
    int           set;
    bit           hit;
    int           way;
    int           step;
    bit           victim_valid;
    bit           victim_dirty;
    logic [43:0]  victim_line;
    logic [3:0]   victim_class;
    bit           full_set;
    bit           moved;
    logic [3:0]   moved_from;
    logic [511:0] victim_data;
    int           txid;
    string        note;
  } operation_t;

  operation_t operations [int];
  operation_t send_queue [$];

  typedef struct {
    logic [3:0] class_id;
    bit         victim;
    string      note;
  } count_event_t;

  count_event_t expected_inc [$];
  count_event_t expected_dec [$];
  string        expected_miss [logic [43:0]];
  logic [511:0] expected_evict [logic [43:0]];
  string        expected_evict_note [logic [43:0]];
  bit           set_busy [SETS];

  // Coverage
  int allocations_step [1:3];
  int step2_not_step3;
  int turns_from_absent;
  int clean_victims;
  int dirty_victims;
  int read_hits;
  int read_misses;
  int write_hits;
  int write_misses;
  int ownership_moves;
  int readbacks;
  int most_outstanding;
  bit readback_pending [SETS];
  logic [43:0] readback_line [SETS];

  function automatic string line_name(input logic [43:0] line);
    return $sformatf("%011h (set %0d)", line, line[5:0]);
  endfunction

  function automatic string describe(input operation_t op);
    string text;
    text = $sformatf("%s of line %s by class %0d", op.write ? "write" : "read", line_name(op.line), op.class_id);
    if (op.hit)
      return $sformatf("%s, a hit in way %0d", text, op.way);
    if (!op.victim_valid)
      return $sformatf("%s, into invalid way %0d (step 1)", text, op.way);
    return $sformatf("%s, with victim way %0d (line %011h, class %0d, %s, step %0d)", text, op.way, op.victim_line,
                     op.victim_class, op.victim_dirty ? "dirty" : "clean", op.step);
  endfunction

  // Predicts the operation against the model and moves the model past it
  function automatic operation_t predict(input bit write, input logic [43:0] line, input logic [3:0] class_id,
                                         input logic [511:0] write_data, input int txid);
    operation_t op;
    int set;
    logic [15:0] over_ways;
    logic [15:0] valid_ways;
    int other;
    bit turned;
    bit ignored;

    set = int'(line[5:0]);
    op.write = write;
    op.line = line;
    op.class_id = class_id;
    op.set = set;
    op.hit = 1'b0;
    op.victim_valid = 1'b0;
    op.victim_dirty = 1'b0;
    op.full_set = 1'b1;
    op.step = 0;
    op.moved = 1'b0;

    for (int w = 0; w < WAYS; w++) begin
      if (way_valid[set][w] && way_tag[set][w] == line[43:6]) begin
        op.hit = 1'b1;
        op.way = w;
      end
    end

    if (op.hit) begin
      if (way_class[set][op.way] != class_id) begin
        op.moved_from = way_class[set][op.way];
        op.moved = 1'b1;
        ownership_moves++;
      end
      way_class[set][op.way] = class_id;
      if (write) begin
        way_data[set][op.way] = write_data;
        way_dirty[set][op.way] = 1'b1;
        write_hits++;
      end else begin
        read_hits++;
      end
    end else begin
      // Victim choice
      op.way = -1;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!way_valid[set][w])
          op.way = w;
      end
      if (op.way >= 0) begin
        op.step = 1;
        op.full_set = 1'b0;
      end else begin
        over_ways = '0;
        valid_ways = '0;
        for (int w = 0; w < WAYS; w++) begin
          valid_ways[w] = 1'b1;
          over_ways[w] = over_target[way_class[set][w]];
        end
        if (over_ways != '0) begin
          op.step = 2;
          op.way = tree_walk(tree[set], over_ways, turned);
          other = tree_walk(tree[set], valid_ways, ignored);
          if (other != op.way)
            step2_not_step3++;
        end else begin
          op.step = 3;
          op.way = tree_walk(tree[set], valid_ways, turned);
        end
        if (turned)
          turns_from_absent++;
        op.victim_valid = 1'b1;
        op.victim_dirty = way_dirty[set][op.way];
        op.victim_line = {way_tag[set][op.way], 6'(set)};
        op.victim_class = way_class[set][op.way];
        if (op.victim_dirty) begin
          op.victim_data = way_data[set][op.way];
          memory_model[op.victim_line] = way_data[set][op.way];
          dirty_victims++;
        end else begin
          clean_victims++;
        end
      end
      allocations_step[op.step]++;

      way_valid[set][op.way] = 1'b1;
      way_tag[set][op.way] = line[43:6];
      way_class[set][op.way] = class_id;
      way_dirty[set][op.way] = write;
      way_data[set][op.way] = write ? write_data : model_memory(line);
      if (write) begin
        write_misses++;
      end else begin
        read_misses++;
      end
    end

    tree[set] = tree_touch(tree[set], op.way);
    op.data = way_data[set][op.way];
    op.txid = txid;
    op.note = describe(op);

    // Events at the ports
    if (op.moved) begin
      expected_dec.push_back('{op.moved_from, 1'b0, op.note});
      expected_inc.push_back('{class_id, 1'b0, op.note});
    end
    if (!op.hit) begin
      expected_inc.push_back('{class_id, 1'b0, op.note});
      if (op.victim_valid)
        expected_dec.push_back('{op.victim_class, 1'b1, op.note});
      if (op.victim_dirty) begin
        expected_evict[op.victim_line] = op.victim_data;
        expected_evict_note[op.victim_line] = op.note;
      end
      if (!write)
        expected_miss[line] = op.note;
    end
    return op;
  endfunction

  // The top's side of the ports
  int           request_credits;
  int           next_txid;
  bit           write_busy [WRITE_ENTRIES];
  logic [511:0] write_contents [WRITE_ENTRIES];
  int           write_next;

  bit           fill_busy [FILL_ENTRIES];
  bit           fill_announced [FILL_ENTRIES];
  longint       fill_due [FILL_ENTRIES];
  logic [43:0]  fill_line [FILL_ENTRIES];
  logic [511:0] fill_contents [FILL_ENTRIES];

  bit           pull_busy;
  longint       pull_first_beat;
  int           pull_entry;
  logic [511:0] pull_contents;

  typedef enum {EVICT_IDLE, EVICT_WAIT, EVICT_BEATS} evict_state_t;
  evict_state_t evict_state;
  longint       grant_due;
  longint       grant_cycle;
  int           evict_beats_seen;
  int           evict_entry;
  logic [43:0]  evict_line;
  logic [575:0] evict_raw;
  bit           writeback_busy [WRITEBACK_ENTRIES];
  bit           writeback_sent [WRITEBACK_ENTRIES];
  longint       ack_due [WRITEBACK_ENTRIES];

  longint       credit_due [$];
  int           responses_held;
  int           open_read;
  longint       last_response;

  int           top_count [CLASSES];
  int           target [CLASSES];
  int           idle_cycles;

  task automatic reset_top();
    request_credits = REQUEST_CREDITS;
    write_next = 0;
    for (int e = 0; e < WRITE_ENTRIES; e++)
      write_busy[e] = 1'b0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      fill_busy[e] = 1'b0;
      fill_announced[e] = 1'b0;
    end
    pull_busy = 1'b0;
    evict_state = EVICT_IDLE;
    for (int e = 0; e < WRITEBACK_ENTRIES; e++)
      writeback_busy[e] = 1'b0;
    credit_due.delete();
    responses_held = 0;
    open_read = -1;
    for (int c = 0; c < CLASSES; c++)
      top_count[c] = 0;
    idle_cycles = 0;
  endtask

  function automatic int find_expected(ref count_event_t events [$], input logic [3:0] class_id);
    foreach (events[i]) begin
      if (events[i].class_id == class_id)
        return i;
    end
    return -1;
  endfunction

  function automatic string pending_notes();
    string text;
    text = "";
    foreach (operations[txid])
      text = {text, "\n    outstanding: ", operations[txid].note};
    return text;
  endfunction

  function automatic string victim_expectations();
    string text;
    text = "";
    foreach (expected_dec[i])
      text = {text, $sformatf("\n    expected decrement for class %0d: ", expected_dec[i].class_id),
              expected_dec[i].note};
    return text;
  endfunction

  task automatic finish_operation(input int txid);
    set_busy[operations[txid].set] = 1'b0;
    operations.delete(txid);
    credit_due.push_back(cycle + pick(1, 4));
    last_response = cycle;
  endtask

  task automatic watch_responses();
    operation_t op;
    if (!rsp_valid)
      return;
    if (open_read >= 0 && !(rsp_txid == open_read && rsp_beat == 1'b1 && rsp_write == 1'b0))
      fail($sformatf("response flit (txid %0d, beat %0d) came between the two beats of read txid %0d",
                     rsp_txid, rsp_beat, open_read));
    if (!operations.exists(int'(rsp_txid)))
      fail($sformatf("response for txid %0d, which has no request outstanding", rsp_txid));
    op = operations[int'(rsp_txid)];
    if (rsp_write !== op.write)
      fail($sformatf("%s answered with rsp_write %b", op.note, rsp_write));
    if (rsp_error !== 1'b0)
      fail($sformatf("%s answered with rsp_error 1", op.note));
    if (open_read < 0) begin
      responses_held++;
      if (responses_held > RESPONSE_ENTRIES)
        fail($sformatf("%0d responses held by the hub, more than its %0d entries", responses_held,
                       RESPONSE_ENTRIES));
    end
    if (op.write) begin
      if (rsp_beat !== 1'b0)
        fail($sformatf("%s answered with beat 1", op.note));
      finish_operation(int'(rsp_txid));
      return;
    end
    if (rsp_beat !== (open_read >= 0))
      fail($sformatf("%s: beat %b came out of order", op.note, rsp_beat));
    if (rsp_data !== op.data[256*rsp_beat +: 256])
      fail($sformatf("%s: beat %0d reads %h, expected %h", op.note, rsp_beat, rsp_data,
                     op.data[256*rsp_beat +: 256]));
    if (rsp_beat == 1'b0) begin
      open_read = int'(rsp_txid);
    end else begin
      open_read = -1;
      finish_operation(int'(rsp_txid));
    end
  endtask

  task automatic watch_misses();
    if (!miss_valid)
      return;
    if (miss_id >= FILL_ENTRIES || fill_busy[miss_id])
      fail($sformatf("miss for line %s names fill entry %0d, which is not free", line_name(miss_addr), miss_id));
    if (!expected_miss.exists(miss_addr)) begin
      foreach (operations[txid]) begin
        if (operations[txid].line == miss_addr)
          fail($sformatf("%s sent a miss, although %s", operations[txid].note,
                         operations[txid].write ? "a write fetches nothing" : "the model holds the line"));
      end
      fail($sformatf("miss for line %s, which no outstanding read asked for", line_name(miss_addr)));
    end
    expected_miss.delete(miss_addr);
    fill_busy[miss_id] = 1'b1;
    fill_announced[miss_id] = 1'b0;
    fill_line[miss_id] = miss_addr;
    fill_due[miss_id] = cycle + pick(2, 12);
  endtask

  task automatic watch_pulls();
    int entry;
    if (!pull_valid)
      return;
    if (pull_busy)
      fail($sformatf("pull of entry %0d while the pull of entry %0d is outstanding", pull_id, pull_entry));
    entry = int'(pull_id);
    if (entry >= 16) begin
      if (entry - 16 >= FILL_ENTRIES || !fill_busy[entry - 16] || !fill_announced[entry - 16])
        fail($sformatf("pull of fill entry %0d, which holds no finished fill", entry - 16));
      pull_contents = fill_contents[entry - 16];
    end else begin
      if (entry >= WRITE_ENTRIES || !write_busy[entry])
        fail($sformatf("pull of write entry %0d, which holds no write data", entry));
      pull_contents = write_contents[entry];
    end
    pull_busy = 1'b1;
    pull_entry = entry;
    pull_first_beat = cycle + pick(1, 3);
  endtask

  task automatic watch_evictions();
    logic [511:0] contents;
    logic [511:0] expected;
    bit           second_beat;
    second_beat = 1'b0;
    if (evict_beat_valid) begin
      if (evict_state != EVICT_BEATS)
        fail("evict beat without a grant");
      if (evict_beat !== 1'(evict_beats_seen) || cycle != grant_cycle + 1 + evict_beats_seen)
        fail($sformatf("evict beat %b in cycle %0d after the grant in cycle %0d", evict_beat, cycle, grant_cycle));
      evict_raw[288*evict_beats_seen +: 288] = evict_data;
      evict_beats_seen++;
      if (evict_beats_seen == 2) begin
        for (int b = 0; b < 2; b++)
          contents[256*b +: 256] = evict_raw[288*b +: 256];
        expected = expected_evict[evict_line];
        for (int b = 0; b < 2; b++) begin
          if (evict_raw[288*b +: 288] !== stored_beat(expected, b))
            fail($sformatf("dirty victim %s of %s: beat %0d is %h, expected %h", line_name(evict_line),
                           expected_evict_note[evict_line],
                           b, evict_raw[288*b +: 288], stored_beat(expected, b)));
        end
        expected_evict.delete(evict_line);
        expected_evict_note.delete(evict_line);
        memory_store[evict_line] = contents;
        writeback_sent[evict_entry] = 1'b1;
        ack_due[evict_entry] = cycle + pick(1, 20);
        evict_state = EVICT_IDLE;
        second_beat = 1'b1;
      end
    end

    if (evict_valid) begin
      if (evict_state == EVICT_BEATS || second_beat) begin
        fail("evict_valid rose before the cycle after the second beat of the last victim");
      end else if (evict_state == EVICT_IDLE) begin
        if (writeback_busy[evict_id])
          fail($sformatf("victim %s takes writeback entry %0d, which memory has not acknowledged",
                         line_name(evict_addr), evict_id));
        if (!expected_evict.exists(evict_addr))
          fail($sformatf("evicts line %s, which is no dirty victim of the model%s", line_name(evict_addr),
                         victim_expectations()));
        writeback_busy[evict_id] = 1'b1;
        writeback_sent[evict_id] = 1'b0;
        evict_entry = int'(evict_id);
        evict_line = evict_addr;
        grant_due = cycle + pick(1, 4);
        evict_state = EVICT_WAIT;
      end else if (evict_id != 3'(evict_entry) || evict_addr != evict_line) begin
        fail("evict_id or evict_addr changed before the grant");
      end
    end else if (evict_state == EVICT_WAIT) begin
      fail("evict_valid fell before its grant");
    end
  endtask

  task automatic watch_counts();
    int i;
    if (occ_inc_valid) begin
      i = find_expected(expected_inc, occ_inc_class);
      if (i < 0)
        fail($sformatf("increment for class %0d, which no requester has%s", occ_inc_class, pending_notes()));
      expected_inc.delete(i);
      top_count[occ_inc_class]++;
    end
    if (occ_dec_valid) begin
      i = find_expected(expected_dec, occ_dec_class);
      if (i < 0)
        fail($sformatf("decrement for class %0d, which is no victim's or previous owner's class%s", occ_dec_class,
                       victim_expectations()));
      expected_dec.delete(i);
      top_count[occ_dec_class]--;
      if (top_count[occ_dec_class] < 0)
        fail($sformatf("count of class %0d below zero", occ_dec_class));
    end
  endtask

  // Every line goes in with good check bytes, so no error may be reported
  task automatic watch_errors();
    if (err_corrected !== 1'b0 || err_uncorrectable !== 1'b0 || err_parity !== 1'b0)
      fail($sformatf("error pulse (corrected %b, uncorrectable %b, parity %b) with good check bytes and parity",
                     err_corrected, err_uncorrectable, err_parity));
  endtask

  task automatic drive_inputs();
    operation_t op;
    bit busy;

    req_valid = 1'b0;
    rsp_credit = 1'b0;
    fill_done_valid = 1'b0;
    line_valid = 1'b0;
    line_beat = 1'b0;
    line_data = '0;
    evict_grant = 1'b0;
    wb_ack_valid = 1'b0;

    // Request, with write data placed in the next write entry
    if (send_queue.size() != 0 && request_credits > 0) begin
      op = send_queue[0];
      if (!op.write || !write_busy[write_next]) begin
        void'(send_queue.pop_front());
        req_valid = 1'b1;
        req_write = op.write;
        req_addr = op.line;
        req_class = op.class_id;
        req_txid = 8'(op.txid);
        req_fb_id = op.write ? 4'(write_next) : 4'(pick(0, 15));
        if (op.write) begin
          write_busy[write_next] = 1'b1;
          write_contents[write_next] = op.data;
          write_next = (write_next + 1) % WRITE_ENTRIES;
        end
        request_credits--;
        if (operations.size() - send_queue.size() > most_outstanding)
          most_outstanding = operations.size() - send_queue.size();
      end
    end

    // Response credits
    if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      rsp_credit = 1'b1;
      responses_held--;
    end

    // Finished fills
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      if (!fill_done_valid && fill_busy[e] && !fill_announced[e] && fill_due[e] <= cycle) begin
        fill_done_valid = 1'b1;
        fill_done_id = 3'(e);
        fill_announced[e] = 1'b1;
        fill_contents[e] = stored_memory(fill_line[e]);
      end
    end

    // Pulled line, both beats in consecutive cycles
    if (pull_busy && cycle >= pull_first_beat) begin
      line_valid = 1'b1;
      line_beat = cycle != pull_first_beat;
      line_data = stored_beat(pull_contents, int'(line_beat));
      if (line_beat) begin
        pull_busy = 1'b0;
        if (pull_entry >= 16)
          fill_busy[pull_entry - 16] = 1'b0;
        else
          write_busy[pull_entry] = 1'b0;
      end
    end

    // Victim grant and writeback acknowledge
    if (evict_state == EVICT_WAIT && cycle >= grant_due) begin
      evict_grant = 1'b1;
      grant_cycle = cycle;
      evict_beats_seen = 0;
      evict_state = EVICT_BEATS;
    end
    for (int e = 0; e < WRITEBACK_ENTRIES; e++) begin
      if (!wb_ack_valid && writeback_busy[e] && writeback_sent[e] && ack_due[e] <= cycle) begin
        wb_ack_valid = 1'b1;
        wb_ack_id = 3'(e);
        writeback_busy[e] = 1'b0;
      end
    end

    // OVER flags
    for (int c = 0; c < CLASSES; c++)
      over_target[c] = top_count[c] > target[c];

    if (req_credit)
      request_credits++;
    if (request_credits > REQUEST_CREDITS)
      fail($sformatf("%0d request credits returned to a top that started with %0d", request_credits,
                     REQUEST_CREDITS));

    busy = send_queue.size() != 0 || operations.size() != 0 || credit_due.size() != 0 || pull_busy
           || evict_state != EVICT_IDLE || rsp_valid || miss_valid || pull_valid || evict_valid
           || evict_beat_valid || occ_inc_valid || occ_dec_valid || req_credit;
    for (int e = 0; e < FILL_ENTRIES; e++)
      busy |= fill_busy[e];
    for (int e = 0; e < WRITEBACK_ENTRIES; e++)
      busy |= writeback_busy[e];
    idle_cycles = busy ? 0 : idle_cycles + 1;

    if (operations.size() != 0 && cycle - last_response > STALL_CYCLES)
      fail($sformatf("watchdog: no response for %0d cycles%s", STALL_CYCLES, pending_notes()));
  endtask

  // Outputs are read and inputs driven at the falling edge. Every answer is scheduled at least
  // one cycle after the output that asks for it, as a registered top would give it.
  always @(negedge clk) begin
    if (rst_n) begin
      watch_responses();
      watch_misses();
      watch_pulls();
      watch_evictions();
      watch_counts();
      watch_errors();
      drive_inputs();
    end
  end

  initial begin
    #(RUN_CYCLES * 1.0);
    fail($sformatf("watchdog: the run did not end within %0d cycles", RUN_CYCLES));
  end

  // Stimulus
  logic [37:0] pool [SETS][$];
  int          round_sets [$];
  logic [3:0]  round_classes [$];

  task automatic reset_bank();
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++)
        way_valid[s][w] = 1'b0;
      tree[s] = '0;
      set_busy[s] = 1'b0;
      readback_pending[s] = 1'b0;
    end
    reset_top();
    rst_n = 1'b1;
    waited = 0;
    while (walk_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > WALK_CYCLES)
        fail($sformatf("walk_done did not rise within %0d cycles of the reset", WALK_CYCLES));
    end
    last_response = cycle;
  endtask

  task automatic wait_quiet();
    longint start;
    string waiting;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > STALL_CYCLES) begin
        waiting = "";
        for (int e = 0; e < FILL_ENTRIES; e++) begin
          if (fill_busy[e])
            waiting = {waiting, $sformatf(" fill entry %0d (line %011h);", e, fill_line[e])};
        end
        for (int e = 0; e < WRITEBACK_ENTRIES; e++) begin
          if (writeback_busy[e])
            waiting = {waiting, $sformatf(" writeback entry %0d;", e)};
        end
        fail($sformatf("watchdog: the bank is not idle %0d cycles after the last request:%s pull %b, evict state %s%s",
                       STALL_CYCLES, waiting, pull_busy, evict_state.name(), pending_notes()));
      end
    end while (idle_cycles < QUIET_CYCLES);
  endtask

  // Everything predicted has been seen, and the counts agree with the lines the model holds
  task automatic check_settled();
    int held [CLASSES];
    if (expected_dec.size() != 0)
      fail($sformatf("%s decrement for class %0d never came: %s",
                     expected_dec[0].victim ? "the victim's" : "the previous owner's", expected_dec[0].class_id,
                     expected_dec[0].note));
    if (expected_inc.size() != 0)
      fail($sformatf("the increment for class %0d never came: %s", expected_inc[0].class_id, expected_inc[0].note));
    foreach (expected_evict_note[line])
      fail($sformatf("dirty victim %s was never evicted: %s", line_name(line), expected_evict_note[line]));
    foreach (expected_miss[line])
      fail($sformatf("no miss was sent: %s", expected_miss[line]));
    for (int c = 0; c < CLASSES; c++)
      held[c] = 0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (way_valid[s][w])
          held[way_class[s][w]]++;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      if (held[c] != top_count[c])
        fail($sformatf("class %0d counts %0d lines from the bank's events, the model holds %0d", c, top_count[c],
                       held[c]));
    end
  endtask

  task automatic issue(input bit write, input logic [43:0] line, input logic [3:0] class_id,
                       output operation_t op);
    while (operations.exists(next_txid))
      next_txid = (next_txid + 1) % 256;
    op = predict(write, line, class_id, random_line(), next_txid);
    next_txid = (next_txid + 1) % 256;
    operations[op.txid] = op;
    set_busy[op.set] = 1'b1;
    send_queue.push_back(op);
    if (op.full_set && !op.hit) begin
      readback_pending[op.set] = 1'b1;
      readback_line[op.set] = line;
    end
  endtask

  // A line allocated into a full set is often read back next, by its own class or another.
  task automatic issue_in_set(input int set);
    logic [3:0] class_id;
    operation_t op;
    class_id = round_classes[pick(0, round_classes.size() - 1)];
    if (readback_pending[set] && $urandom_range(3) != 0) begin
      readback_pending[set] = 1'b0;
      readbacks++;
      issue(1'b0, readback_line[set], class_id, op);
      if (!op.hit)
        fail($sformatf("model: line %s, allocated into a full set, is gone before it was read back",
                       line_name(readback_line[set])));
    end else begin
      readback_pending[set] = 1'b0;
      issue(1'($urandom_range(1)), {pool[set][pick(0, pool[set].size() - 1)], 6'(set)}, class_id, op);
    end
  endtask

  task automatic start_round(input int set_count, input int pool_size, input int class_count);
    int s;
    logic [3:0] c;
    round_sets.delete();
    round_classes.delete();
    while (round_sets.size() < set_count) begin
      s = pick(0, SETS - 1);
      if (!(s inside {round_sets})) begin
        round_sets.push_back(s);
        pool[s].delete();
        for (int t = 0; t < pool_size; t++)
          pool[s].push_back({6'(t), 32'($urandom())});
      end
    end
    while (round_classes.size() < class_count) begin
      c = 4'($urandom_range(CLASSES - 1));
      if (!(c inside {round_classes}))
        round_classes.push_back(c);
    end
  endtask

  // Targets as software might write them: some classes far above their share, some at
  // or below it, so that both over-target and plain victim choice come up.
  task automatic new_targets();
    for (int c = 0; c < CLASSES; c++)
      target[c] = 4096;
    foreach (round_classes[i]) begin
      case ($urandom_range(3))
        0: target[round_classes[i]] = 4096;
        1: target[round_classes[i]] = 0;
        default: target[round_classes[i]] = pick(1, 10);
      endcase
    end
    repeat (8) @(negedge clk);
  endtask

  // One operation at a time, each checked on its own once the bank is idle again
  task automatic sequential_round(input int count, input int set_count, input int pool_size,
                                  input int class_count);
    start_round(set_count, pool_size, class_count);
    for (int i = 0; i < count; i++) begin
      if (i % 40 == 0)
        new_targets();
      issue_in_set(round_sets[pick(0, set_count - 1)]);
      wait_quiet();
      check_settled();
    end
  endtask

  // Several sets at once, one operation per set. No class is over target, so the order
  // of events between sets does not change any choice.
  task automatic overlapped_round(input int count, input int set_count, input int pool_size,
                                  input int class_count, input int outstanding);
    int issued;
    int s;
    start_round(set_count, pool_size, class_count);
    for (int c = 0; c < CLASSES; c++)
      target[c] = 4096;
    repeat (8) @(negedge clk);
    issued = 0;
    while (issued < count) begin
      @(negedge clk);
      for (int tries = 0; tries < 4 && operations.size() < outstanding && issued < count; tries++) begin
        s = round_sets[pick(0, set_count - 1)];
        if (!set_busy[s]) begin
          issue_in_set(s);
          issued++;
        end
      end
    end
    wait_quiet();
    check_settled();
  endtask

  task automatic require_coverage(input string what, input int seen, input int least);
    if (seen < least)
      fail($sformatf("coverage: %s %0d times, fewer than %0d", what, seen, least));
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      process::self().srandom(seed);
    next_txid = 0;
    last_response = 0;

    reset_bank();
    sequential_round(1500, 3, 16, 5);
    reset_bank();
    sequential_round(1500, 4, 18, 6);
    reset_bank();
    overlapped_round(6000, 24, 16, 4, 16);
    sequential_round(1000, 2, 15, 4);

    $display("ways: %0d cycles", cycle);
    $display("ways: allocations by step %0d, %0d, %0d; step 2 away from the step 3 choice %0d",
             allocations_step[1], allocations_step[2], allocations_step[3], step2_not_step3);
    $display("ways: tree walks turned from the absent ways %0d", turns_from_absent);
    $display("ways: victims %0d clean, %0d dirty; read hits %0d, read misses %0d, write hits %0d, write misses %0d",
             clean_victims, dirty_victims, read_hits, read_misses, write_hits, write_misses);
    $display("ways: ownership moves %0d; lines read back after allocation into a full set %0d", ownership_moves,
             readbacks);
    $display("ways: most requests in the bank at once %0d", most_outstanding);
    require_coverage("step 1 (lowest invalid way)", allocations_step[1], 100);
    require_coverage("step 2 (over-target ways)", allocations_step[2], 200);
    require_coverage("step 3 (all ways)", allocations_step[3], 200);
    require_coverage("a step 2 choice other than the step 3 one", step2_not_step3, 50);
    require_coverage("a turn away from the absent ways", turns_from_absent, 50);
    require_coverage("a clean victim", clean_victims, 100);
    require_coverage("a dirty victim", dirty_victims, 100);
    require_coverage("a read-back after allocation into a full set", readbacks, 100);
    require_coverage("an ownership move", ownership_moves, 50);
    require_coverage("requests in the bank at once, at most,", most_outstanding, 8);
    $display("BENCH PASS");
    $finish;
  end

endmodule
