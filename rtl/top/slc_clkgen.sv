// Clock generator: one glitch-free clock gate for the top and one for each bank.
// Outside scan tests every gate is open. In shift a slot counter opens bank k's
// gate in slot k and the top's in slot 0, and scan_en is read only at the end of
// a four-slot frame. After scan_en falls the scan enables drop while every
// clock is stopped, every group gets two consecutive capture pulses, and the
// clocks stay stopped until scan_en rises and a new frame begins.
module slc_clkgen (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bist_mode,
  input  logic       scan_en,
  output logic       top_clk,
  output logic [3:0] bank_clk,
  output logic       top_scan_en,
  output logic [3:0] bank_scan_en,
  output logic       scan_clk,
  output logic       core_rst_sync_n
);

  typedef enum logic [2:0] {
    FUNCTIONAL,
    SHIFT,
    DRAIN,
    SETTLE,
    CAPTURE_FIRST,
    CAPTURE_SECOND,
    HOLD
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic       group_scan_en;
  logic       group_scan_en_next;
  logic       frame_scan_en;
  logic       frame_scan_en_next;
  logic       top_enable;
  logic [3:0] bank_enable;
  logic       scan_clk_enable;
  logic       functional_mode;
  logic       frame_end;

  // Core reset
  slc_reset_sync u_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  typedef struct packed {
    state_t state;
    logic   group_scan_en;
    logic   frame_scan_en;
  } decision_t;

  decision_t  decision;

  // Scan enable
  // The pin is timed against scan_clk, whose pulse is the edge that ends slot 0, and the
  // tester changes it up to 1.6 ns after that pulse. Only the frame decision reads it, at the
  // end of slot 3, three core cycles after the pulse, a path that the constraints give three cycles.
  // The value read there is also kept for the next frame, because a group's scan enable rises in
  // the slot after capture when scan_en rose during the capture frame.
  assign functional_mode = !test_mode || bist_mode;
  assign frame_end = (slot == 2'd3);

  // Sequence
  function automatic decision_t decide(
    input state_t current,
    input logic   current_scan_en,
    input logic   kept_scan_en,
    input logic   at_frame_end,
    input logic   functional,
    input logic   scan_request
  );
    decision_t next;
    next.state = current;
    next.frame_scan_en = !functional && (at_frame_end ? scan_request : kept_scan_en);

    // Leaving test mode, the scan enables fall while the clocks are stopped.
    if (functional) begin
      if (current == FUNCTIONAL || (current == HOLD && !current_scan_en)) begin
        next.state = FUNCTIONAL;
      end else if (current == SHIFT) begin
        next.state = DRAIN;
      end else begin
        next.state = HOLD;
      end
    end else begin
      case (current)
        FUNCTIONAL: begin
          next.state = HOLD;
        end
        SHIFT: begin
          if (at_frame_end && !scan_request) begin
            next.state = DRAIN;
          end
        end
        DRAIN: begin
          next.state = SETTLE;
        end
        SETTLE: begin
          next.state = CAPTURE_FIRST;
        end
        CAPTURE_FIRST: begin
          next.state = CAPTURE_SECOND;
        end
        CAPTURE_SECOND: begin
          next.state = HOLD;
        end
        default: begin
          if (at_frame_end && current_scan_en && scan_request) begin
            next.state = SHIFT;
          end
        end
      endcase
    end

    // Scan enables change only while every clock is stopped.
    case (next.state)
      SHIFT: next.group_scan_en = 1'b1;
      DRAIN: next.group_scan_en = 1'b1;
      HOLD: next.group_scan_en = (current == HOLD) && next.frame_scan_en;
      default: next.group_scan_en = 1'b0;
    endcase
    return next;
  endfunction

  assign decision = decide(state, group_scan_en, frame_scan_en, frame_end, functional_mode, scan_en);
  assign state_next = decision.state;
  assign group_scan_en_next = decision.group_scan_en;
  assign frame_scan_en_next = decision.frame_scan_en;

  always_comb begin
    if (functional_mode && (state == FUNCTIONAL || (state == HOLD && !group_scan_en))) begin
      slot_next = 2'd0;
    end else begin
      slot_next = slot + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      state <= FUNCTIONAL;
      slot <= 2'd0;
      group_scan_en <= 1'b0;
      frame_scan_en <= 1'b0;
    end else begin
      state <= state_next;
      slot <= slot_next;
      group_scan_en <= group_scan_en_next;
      frame_scan_en <= frame_scan_en_next;
    end
  end

  // Gate enables
  // Every gate stays open during reset, so the synchronous resets behind them act.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      top_enable <= 1'b1;
      bank_enable <= 4'b1111;
      scan_clk_enable <= 1'b0;
    end else case (state_next)
      FUNCTIONAL: begin
        top_enable <= 1'b1;
        bank_enable <= 4'b1111;
        scan_clk_enable <= 1'b0;
      end
      SHIFT: begin
        top_enable <= (slot_next == 2'd0);
        for (int k = 0; k < 4; k++) begin
          bank_enable[k] <= (slot_next == 2'(k));
        end
        scan_clk_enable <= (slot_next == 2'd0);
      end
      CAPTURE_FIRST, CAPTURE_SECOND: begin
        top_enable <= 1'b1;
        bank_enable <= 4'b1111;
        scan_clk_enable <= 1'b0;
      end
      default: begin
        top_enable <= 1'b0;
        bank_enable <= 4'b0000;
        scan_clk_enable <= 1'b0;
      end
    endcase
  end

  assign top_scan_en = group_scan_en;
  assign bank_scan_en = {4{group_scan_en}};

`ifndef SYNTHESIS
  // The check starts once the generator has seen its reset, because the state before it is
  // arbitrary. The bank's constraints give the scan enable two cycles, which holds only if no
  // group's clock pulses at the edge that changes it or at the next one.
  logic reset_seen = 1'b0;
  // A reset counts after two low cycles, since the registers that carry its level start random.
  logic reset_low = 1'b0;
  always @(posedge core_clk) begin
    reset_low <= !core_rst_sync_n;
    if (!core_rst_sync_n && reset_low)
      reset_seen <= 1'b1;
  end

  scan_enable_stopped: assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1 || !reset_seen)
    group_scan_en != $past(group_scan_en) |-> !$past(top_enable || |bank_enable) && !(top_enable || |bank_enable));

  logic scan_en_decides;
  assign scan_en_decides = decide(state, group_scan_en, frame_scan_en, frame_end, functional_mode, 1'b0)
                           != decide(state, group_scan_en, frame_scan_en, frame_end, functional_mode, 1'b1);

  // The constraints give the path from the scan_en pin three core cycles from the scan_clk pulse,
  // which holds only if the pulse ends slot 0 and the next state depends on scan_en only at the
  // end of slot 3. The second check compares the decision with scan_en at both values.
  scan_clock_in_slot_0: assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1 || !reset_seen)
    scan_clk_enable |-> slot == 2'd0);
  scan_enable_read_at_frame_end: assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1 || !reset_seen)
    !frame_end |-> !scan_en_decides);
`endif

  // Clock gates
  slc_clock_gate u_top_gate (
    .clk         (core_clk),
    .enable      (top_enable),
    .test_enable (1'b0),
    .gated_clk   (top_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank_gate
    slc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (bank_enable[k]),
      .test_enable (1'b0),
      .gated_clk   (bank_clk[k])
    );
  end

  slc_clock_gate u_scan_clk_gate (
    .clk         (core_clk),
    .enable      (scan_clk_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_clk)
  );

endmodule
