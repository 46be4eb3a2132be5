// Bank partition of the cache slice: one quarter of the slice's lines in a
// 64-set array of WAYS ways, with its request buffer, replay queue, fill and
// writeback entries and BIST collar. Requests enter a four-entry buffer, pass
// one every two cycles through the tag pipeline, and either answer, allocate,
// or wait in the replay queue for the fill, acknowledge or entry they need.
module slc_bank #(
  parameter  int WAYS = 16,
  localparam int GROUPS = (WAYS + 3) / 4,
  localparam int MACROS = 3 + 5 * GROUPS
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]         scan_out,

  input  logic               bist_mode,
  input  logic               bist_op_valid,
  input  logic               bist_op_write,
  input  logic [7:0]         bist_op_addr,
  input  logic               bist_op_data,
  output logic [MACROS-1:0]  bist_fail,
  input  logic               bist_op_clear,
  output logic               walk_done,

  input  logic               req_valid,
  input  logic               req_write,
  input  logic [43:0]        req_addr,
  input  logic [3:0]         req_class,
  input  logic [7:0]         req_txid,
  input  logic [3:0]         req_fb_id,
  output logic               req_credit,

  output logic               rsp_valid,
  output logic               rsp_write,
  output logic [7:0]         rsp_txid,
  output logic               rsp_beat,
  output logic               rsp_error,
  output logic [255:0]       rsp_data,
  input  logic               rsp_credit,

  output logic               miss_valid,
  output logic [2:0]         miss_id,
  output logic [43:0]        miss_addr,

  input  logic               fill_done_valid,
  input  logic [2:0]         fill_done_id,
  input  logic               fill_done_error,

  output logic               pull_valid,
  output logic [4:0]         pull_id,
  input  logic               line_valid,
  input  logic               line_beat,
  input  logic [287:0]       line_data,
  input  logic               line_poison,

  output logic               evict_valid,
  output logic [2:0]         evict_id,
  output logic [43:0]        evict_addr,
  input  logic               evict_grant,
  output logic               evict_beat_valid,
  output logic               evict_beat,
  output logic [287:0]       evict_data,

  input  logic               wb_ack_valid,
  input  logic [2:0]         wb_ack_id,

  output logic               occ_inc_valid,
  output logic [3:0]         occ_inc_class,
  output logic               occ_dec_valid,
  output logic [3:0]         occ_dec_class,
  input  logic [15:0]        over_target,

  output logic               err_corrected,
  output logic               err_uncorrectable,
  output logic               err_parity
);

  // Input registers
  logic        reset_n;
  logic        bist_mode_q;
  logic [15:0] over_target_q [3];
  logic        rsp_credit_q;
  logic        fill_done_valid_q;
  logic [2:0]  fill_done_id_q;
  logic        fill_done_error_q;
  logic        wb_ack_valid_q;
  logic [2:0]  wb_ack_id_q;

  // Request buffer
  logic        request_valid;
  logic        request_write;
  logic [43:0] request_line;
  logic [3:0]  request_class;
  logic [7:0]  request_txid;
  logic [3:0]  request_fb_id;
  logic        request_pop;

  // Replay queue
  logic        replay_ready;
  logic        replay_write;
  logic [43:0] replay_line;
  logic [3:0]  replay_class;
  logic [7:0]  replay_txid;
  logic [3:0]  replay_count;
  logic        replay_push;
  logic [1:0]  replay_wait;
  logic        replay_retry;
  logic        replay_tried;
  logic        replay_leave;
  logic        replay_left;
  logic        replay_change;
  logic [7:0]  replay_match;
  logic        retry_change;

  // Operation in the compare cycle
  logic        operation_write;
  logic [43:0] operation_line;
  logic [3:0]  operation_class;
  logic [7:0]  operation_txid;
  logic [43:0] operation_queue_line;

  // Writeback and fill entries
  logic        writeback_any_free;
  logic [2:0]  writeback_free_index;
  logic        writeback_allocate;
  logic [7:0]  writeback_match;
  logic [43:0] victim_line;
  logic        fill_any_free;
  logic [2:0]  fill_free_index;
  logic        fill_allocate;
  logic        fill_candidate;
  logic [2:0]  fill_candidate_index;
  logic        fill_take;
  logic [43:0] fill_entry_line;
  logic [3:0]  fill_entry_class;
  logic        fill_entry_error;

  // Line registers
  logic         fill_ready;
  logic [2:0]   fill_index;
  logic [2:0]   fill_release_index;
  logic         fill_poison;
  logic [575:0] fill_line;
  logic         fill_issue;
  logic         fill_release;
  logic         write_ready;
  logic [575:0] write_line;
  logic         write_issue;
  logic         write_release;

  // Evict register
  logic        evict_free;
  logic        evict_freed;
  logic        evict_allocate;

  // Arrays
  logic              tag_ce;
  logic              tag_we;
  logic [5:0]        tag_addr;
  logic [767:0]      tag_wdata;
  logic [767:0]      tag_rdata;
  logic [GROUPS-1:0] data_ce;
  logic              data_we;
  logic [7:0]        data_addr;
  logic              data_from_fill;
  logic [575:0]      data_wdata;
  logic [GROUPS*576-1:0] data_rdata;

  // Data path control
  logic        respond_read;
  logic        respond_write;
  logic        evict_read;
  logic [GROUPS-1:0] read_select [9];
  logic [7:0]  respond_txid;
  logic        respond_poison;

  // Scan chains are stitched by the flow.
  assign scan_out = 4'b0000;

  // Input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    fill_done_id_q <= fill_done_id;
    fill_done_error_q <= fill_done_error;
    wb_ack_id_q <= wb_ack_id;
    // OVER flags, one copy for the ways of each tag macro
    for (int copy = 0; copy < 3; copy++)
      over_target_q[copy] <= over_target;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_mode_q <= 1'b0;
      rsp_credit_q <= 1'b0;
      fill_done_valid_q <= 1'b0;
      wb_ack_valid_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      rsp_credit_q <= rsp_credit;
      fill_done_valid_q <= fill_done_valid;
      wb_ack_valid_q <= wb_ack_valid;
    end
  end

  // Request buffer
  slc_bank_request_buffer u_request_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (req_valid),
    .push_write   (req_write),
    .push_line    (req_addr),
    .push_class   (req_class),
    .push_txid    (req_txid),
    .push_fb_id   (req_fb_id),
    .pop          (request_pop),
    .head_valid   (request_valid),
    .head_write   (request_write),
    .head_line    (request_line),
    .head_class   (request_class),
    .head_txid    (request_txid),
    .head_fb_id   (request_fb_id),
    .credit       (req_credit)
  );

  // Replay queue
  assign replay_change = retry_change || fill_release || wb_ack_valid_q || evict_freed;

  slc_bank_replay_queue u_replay_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (replay_push),
    .push_write   (operation_write),
    .push_line    (operation_line),
    .push_class   (operation_class),
    .push_txid    (operation_txid),
    .push_wait    (replay_wait),
    .push_fill_id (fill_free_index),
    .retry        (replay_retry),
    .tried        (replay_tried),
    .leave        (replay_leave),
    .change       (replay_change),
    .fill_release (fill_release),
    .fill_release_id (fill_release_index),
    .fill_free    (fill_issue),
    .writeback_change (wb_ack_valid_q || evict_freed),
    .left         (replay_left),
    .ready        (replay_ready),
    .ready_write  (replay_write),
    .ready_line   (replay_line),
    .ready_class  (replay_class),
    .ready_txid   (replay_txid),
    .count        (replay_count),
    .lookup_line  (operation_queue_line),
    .lookup_match (replay_match)
  );

  // Writeback entries
  slc_bank_writeback_table u_writeback_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .allocate      (writeback_allocate),
    .allocate_line (victim_line),
    .any_free      (writeback_any_free),
    .free_index    (writeback_free_index),
    .ack_valid     (wb_ack_valid_q),
    .ack_id        (wb_ack_id_q),
    .lookup_line   (operation_line),
    .lookup_match  (writeback_match)
  );

  // Fill entries
  slc_bank_fill_table u_fill_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .allocate       (fill_allocate),
    .allocate_line  (operation_line),
    .allocate_class (operation_class),
    .any_free       (fill_any_free),
    .free_index     (fill_free_index),
    .done_valid     (fill_done_valid_q),
    .done_id        (fill_done_id_q),
    .done_error     (fill_done_error_q),
    .pull_candidate (fill_candidate),
    .pull_index     (fill_candidate_index),
    .take           (fill_take),
    .read_index     (fill_index),
    .read_line      (fill_entry_line),
    .read_class     (fill_entry_class),
    .read_error     (fill_entry_error),
    .release_entry  (fill_issue),
    .release_index  (fill_index)
  );

  // Line registers
  slc_bank_line_registers u_line_registers (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .line_valid           (line_valid),
    .line_beat            (line_beat),
    .line_data            (line_data),
    .line_poison          (line_poison),
    .pull_valid           (pull_valid),
    .pull_id              (pull_id),
    .fill_candidate       (fill_candidate),
    .fill_candidate_index (fill_candidate_index),
    .fill_take            (fill_take),
    .fill_ready           (fill_ready),
    .fill_index           (fill_index),
    .fill_release_index   (fill_release_index),
    .fill_poison          (fill_poison),
    .fill_line            (fill_line),
    .fill_issue           (fill_issue),
    .fill_release         (fill_release),
    .write_waiting        (request_valid && request_write),
    .write_fb_id          (request_fb_id),
    .write_ready          (write_ready),
    .write_line           (write_line),
    .write_issue          (write_issue),
    .write_release        (write_release)
  );

  // Tag pipeline
  slc_bank_tag_pipeline #(
    .WAYS (WAYS)
  ) u_tag_pipeline (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .bist_mode            (bist_mode_q),
    .over_target          (over_target_q),
    .rsp_credit           (rsp_credit_q),
    .walk_done            (walk_done),
    .request_valid        (request_valid),
    .request_write        (request_write),
    .request_line         (request_line),
    .request_class        (request_class),
    .request_txid         (request_txid),
    .request_pop          (request_pop),
    .replay_ready         (replay_ready),
    .replay_write         (replay_write),
    .replay_line          (replay_line),
    .replay_class         (replay_class),
    .replay_txid          (replay_txid),
    .replay_count         (replay_count),
    .replay_push          (replay_push),
    .replay_wait          (replay_wait),
    .replay_retry         (replay_retry),
    .replay_tried         (replay_tried),
    .replay_leave         (replay_leave),
    .replay_left          (replay_left),
    .retry_change         (retry_change),
    .replay_match         (replay_match),
    .writeback_match      (writeback_match),
    .operation_write      (operation_write),
    .operation_line       (operation_line),
    .operation_class      (operation_class),
    .operation_txid       (operation_txid),
    .operation_queue_line (operation_queue_line),
    .writeback_any_free   (writeback_any_free),
    .writeback_free_index (writeback_free_index),
    .writeback_allocate   (writeback_allocate),
    .victim_line          (victim_line),
    .fill_any_free        (fill_any_free),
    .fill_free_index      (fill_free_index),
    .fill_allocate        (fill_allocate),
    .fill_entry_line      (fill_entry_line),
    .fill_entry_class     (fill_entry_class),
    .fill_entry_error     (fill_entry_error),
    .fill_ready           (fill_ready),
    .fill_poison          (fill_poison),
    .write_ready          (write_ready),
    .fill_issue           (fill_issue),
    .fill_release         (fill_release),
    .write_issue          (write_issue),
    .write_release        (write_release),
    .evict_free           (evict_free),
    .evict_allocate       (evict_allocate),
    .evict_id             (evict_id),
    .evict_addr           (evict_addr),
    .tag_ce               (tag_ce),
    .tag_we               (tag_we),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .tag_rdata            (tag_rdata),
    .data_ce              (data_ce),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_from_fill       (data_from_fill),
    .respond_read         (respond_read),
    .respond_write        (respond_write),
    .evict_read           (evict_read),
    .read_select          (read_select),
    .respond_txid         (respond_txid),
    .respond_poison       (respond_poison),
    .miss_valid           (miss_valid),
    .miss_id              (miss_id),
    .miss_addr            (miss_addr),
    .occ_inc_valid        (occ_inc_valid),
    .occ_inc_class        (occ_inc_class),
    .occ_dec_valid        (occ_dec_valid),
    .occ_dec_class        (occ_dec_class),
    .err_parity           (err_parity)
  );

  // Arrays
  assign data_wdata = data_from_fill ? fill_line : write_line;

  slc_bank_arrays #(
    .WAYS (WAYS)
  ) u_arrays (
    .clk           (clk),
    .rst_n         (reset_n),
    .tag_ce        (tag_ce),
    .tag_we        (tag_we),
    .tag_addr      (tag_addr),
    .tag_wdata     (tag_wdata),
    .tag_rdata     (tag_rdata),
    .data_ce       (data_ce),
    .data_we       (data_we),
    .data_addr     (data_addr),
    .data_wdata    (data_wdata),
    .data_rdata    (data_rdata),
    .bist_mode     (bist_mode_q),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_op_addr  (bist_op_addr),
    .bist_op_data  (bist_op_data),
    .bist_op_clear (bist_op_clear),
    .bist_fail     (bist_fail)
  );

  // Data path
  slc_bank_data_path #(
    .WAYS (WAYS)
  ) u_data_path (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .group_rdata       (data_rdata),
    .respond_read      (respond_read),
    .respond_write     (respond_write),
    .evict_read        (evict_read),
    .read_select       (read_select),
    .respond_txid      (respond_txid),
    .respond_poison    (respond_poison),
    .rsp_valid         (rsp_valid),
    .rsp_write         (rsp_write),
    .rsp_txid          (rsp_txid),
    .rsp_beat          (rsp_beat),
    .rsp_error         (rsp_error),
    .rsp_data          (rsp_data),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .evict_allocate    (evict_allocate),
    .evict_free        (evict_free),
    .evict_freed       (evict_freed),
    .evict_valid       (evict_valid),
    .evict_grant       (evict_grant),
    .evict_beat_valid  (evict_beat_valid),
    .evict_beat        (evict_beat),
    .evict_data        (evict_data)
  );

endmodule
