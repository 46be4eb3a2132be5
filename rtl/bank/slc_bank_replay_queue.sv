// Eight-entry queue of operations that had to wait, at most one per line. Entries
// keep their slot from push to leave and an age matrix orders them, so the oldest
// armed entry that is not in flight is retried, and one that waits again keeps its
// age. Each entry is armed by the kind of change it waits for: a read miss that took
// a fill entry by the release of that entry, a miss short of a fill entry by any fill
// entry freed at its fill's issue, a miss short of a writeback entry or the evict
// register by an acknowledge or a freed evict register, and every other entry by any
// change. The oldest armed entry is registered as the candidate, so the issue choice
// follows registers alone, and the end of a try takes effect one cycle after the
// decision.
module slc_bank_replay_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic        push_write,
  input  logic [43:0] push_line,
  input  logic [3:0]  push_class,
  input  logic [7:0]  push_txid,
  input  logic [1:0]  push_wait,
  input  logic [2:0]  push_fill_id,

  input  logic        retry,
  input  logic        tried,
  input  logic        leave,
  input  logic        change,
  input  logic        fill_release,
  input  logic [2:0]  fill_release_id,
  input  logic        fill_free,
  input  logic        writeback_change,
  output logic        left,

  output logic        ready,
  output logic        ready_write,
  output logic [43:0] ready_line,
  output logic [3:0]  ready_class,
  output logic [7:0]  ready_txid,
  output logic [3:0]  count,

  input  logic [43:0] lookup_line,
  output logic [7:0]  lookup_match
);

  localparam logic [1:0] WAIT_ANY = 2'd0;
  localparam logic [1:0] WAIT_OWN_FILL = 2'd1;
  localparam logic [1:0] WAIT_FILL_ENTRY = 2'd2;
  localparam logic [1:0] WAIT_WRITEBACK = 2'd3;

  logic        entry_write [8];
  logic [43:0] entry_line [8];
  logic [3:0]  entry_class [8];
  logic [7:0]  entry_txid [8];
  logic [2:0]  entry_fill_id [8];
  logic [7:0]  valid;
  logic [1:0]  entry_wait [8];
  logic [7:0]  woken;
  logic        window_any;
  logic        window_fill;
  logic        window_writeback;
  logic        push_armed;
  logic        free_1;
  logic        free_2;
  logic        writeback_1;
  logic        writeback_2;
  logic [7:0]  armed;
  logic [7:0]  flight;
  logic [7:0]  free;
  logic [7:0]  chosen;
  logic [7:0]  ahead [8];
  logic [7:0]  eligible;
  logic [7:0]  pick;
  logic [7:0]  candidate;
  logic [7:0]  tried_slot;
  logic [7:0]  done_slot;
  logic        done;
  logic        changed;
  logic        change_1;
  logic        change_2;
  logic        candidate_write;
  logic [43:0] candidate_line;
  logic [3:0]  candidate_class;
  logic [7:0]  candidate_txid;
  logic        candidate_clk;

  assign free = ~valid;

  // Entries
  // The lowest free slot, chosen one cycle ahead, takes the operation in the
  // decision stage every cycle, and push only marks it valid. Pushes come at
  // least two cycles apart, so the choice is always fresh when it is used.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic        write;
    logic [43:0] line;
    logic [3:0]  class_of;
    logic [7:0]  txid;

    slc_clock_gate u_gate (
      .clk         (clk),
      .enable      (chosen[i] && free[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write <= push_write;
      line <= push_line;
      class_of <= push_class;
      txid <= push_txid;
    end

    assign entry_write[i] = write;
    assign entry_line[i] = line;
    assign entry_class[i] = class_of;
    assign entry_txid[i] = txid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      chosen <= '0;
    else
      chosen <= free & (~free + 8'd1);
  end

  // Age matrix
  // ahead[i][j] for i < j: slot i was pushed before slot j. The chosen free slot
  // is made the youngest every cycle, ready for its push.
  for (genvar i = 0; i < 8; i++) begin : g_age_row
    for (genvar j = 0; j < 8; j++) begin : g_age
      if (i < j) begin : g_pair
        logic first;

        always_ff @(posedge clk) begin
          if (chosen[i] && free[i])
            first <= 1'b0;
          else if (chosen[j] && free[j])
            first <= 1'b1;
        end

        assign ahead[i][j] = first;
      end else begin : g_none
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  // Valid, arming and flight
  // A request that left the queue counts as a change, as its line may have
  // become clean and so open a way to victim choice. An entry that is about to
  // be pushed is armed by a change in any cycle from its issue to its push, as
  // its try may have missed it. A retried entry is armed by a change in its
  // issue cycle or later.
  assign changed = change || left;

  // An operation is pushed, or ends its try, at its decision, two cycles after its
  // issue. Changes of its kind in those cycles may have come too late for its try, so
  // they arm it at once. A miss that took a fill entry in its decision cannot see that
  // fill released before, so it starts unarmed.
  assign window_any = changed || change_1 || change_2;
  assign window_fill = fill_free || free_1 || free_2;
  assign window_writeback = writeback_change || writeback_1 || writeback_2;

  always_comb begin
    case (push_wait)
      WAIT_OWN_FILL:   push_armed = 1'b0;
      WAIT_FILL_ENTRY: push_armed = window_fill;
      WAIT_WRITEBACK:  push_armed = window_writeback;
      default:         push_armed = window_any;
    endcase
  end

  // The kind selects each entry's arming, so it is reset for the four-state runs
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n)
        entry_wait[i] <= WAIT_ANY;
      else if ((chosen[i] && free[i]) || (tried && tried_slot[i]))
        entry_wait[i] <= push_wait;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if ((chosen[i] && free[i]) || (tried && tried_slot[i]))
        entry_fill_id[i] <= push_fill_id;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_woken
    always_comb begin
      case (entry_wait[i])
        WAIT_OWN_FILL:   woken[i] = fill_release && fill_release_id == entry_fill_id[i];
        WAIT_FILL_ENTRY: woken[i] = fill_free;
        WAIT_WRITEBACK:  woken[i] = writeback_change;
        default:         woken[i] = changed;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      armed <= '0;
      flight <= '0;
      count <= '0;
      tried_slot <= '0;
      done_slot <= '0;
      done <= 1'b0;
      left <= 1'b0;
      change_1 <= 1'b0;
      change_2 <= 1'b0;
      free_1 <= 1'b0;
      free_2 <= 1'b0;
      writeback_1 <= 1'b0;
      writeback_2 <= 1'b0;
    end else begin
      change_1 <= changed;
      change_2 <= change_1;
      free_1 <= fill_free;
      free_2 <= free_1;
      writeback_1 <= writeback_change;
      writeback_2 <= writeback_1;
      done <= tried;
      left <= leave;
      if (tried)
        done_slot <= tried_slot;
      if (retry)
        tried_slot <= candidate;
      count <= count + 4'(push) - 4'(left);
      for (int i = 0; i < 8; i++) begin
        if (push && chosen[i] && free[i])
          valid[i] <= 1'b1;
        else if (left && done_slot[i])
          valid[i] <= 1'b0;

        if ((chosen[i] && free[i]) || (tried && tried_slot[i]))
          armed[i] <= push_armed;
        else
          armed[i] <= armed[i] || woken[i];

        if (retry && candidate[i])
          flight[i] <= 1'b1;
        else if (done && done_slot[i])
          flight[i] <= 1'b0;
      end
    end
  end

  // Candidate
  // The oldest valid, armed entry not in flight, from registers alone, so a
  // change reaches the candidate one cycle after it arms the entry. The
  // candidate registered at an issue edge cannot be used at the next edge, so
  // the retry itself need not reach the choice.
  assign eligible = valid & ~flight & armed;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i && eligible[j] && ahead[j][i])
          pick[i] = 1'b0;
        if (j > i && eligible[j] && !ahead[i][j])
          pick[i] = 1'b0;
      end
    end
  end

  always_comb begin
    candidate_write = 1'b0;
    candidate_line = '0;
    candidate_class = '0;
    candidate_txid = '0;
    for (int i = 0; i < 8; i++) begin
      candidate_write |= pick[i] && entry_write[i];
      candidate_line |= {44{pick[i]}} & entry_line[i];
      candidate_class |= {4{pick[i]}} & entry_class[i];
      candidate_txid |= {8{pick[i]}} & entry_txid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      candidate <= '0;
    end else begin
      ready <= |eligible;
      candidate <= pick;
    end
  end

  slc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (|eligible),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    ready_write <= candidate_write;
    ready_line <= candidate_line;
    ready_class <= candidate_class;
    ready_txid <= candidate_txid;
  end

  // Line match, per entry
  for (genvar i = 0; i < 8; i++) begin : g_match
    assign lookup_match[i] = valid[i] && entry_line[i] == lookup_line;
  end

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

  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> count != 4'd8 && |(chosen & free));
  push_with_leave: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && left));
  retry_offered: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) retry |-> ready && |(candidate & valid & ~flight));
  one_line_each: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) push |-> !(|lookup_match));
`endif

endmodule
