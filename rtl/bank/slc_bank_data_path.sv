// Read side of the data array: group mux register, correction of the eight words,
// and the two output registers, one for response beats and one for the evicted
// line. A line is held as two beats of 256 data bits followed by their 32 check
// bits. The evict register holds beat 0 on the pins until the grant and then
// shifts beat 1 in.
module slc_bank_data_path #(
  parameter  int WAYS = 16,
  localparam int GROUPS = (WAYS + 3) / 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [GROUPS*576-1:0] group_rdata,

  input  logic         respond_read,
  input  logic         respond_write,
  input  logic         evict_read,
  input  logic [GROUPS-1:0] read_select [9],
  input  logic [7:0]   respond_txid,
  input  logic         respond_poison,

  output logic         rsp_valid,
  output logic         rsp_write,
  output logic [7:0]   rsp_txid,
  output logic         rsp_beat,
  output logic         rsp_error,
  output logic [255:0] rsp_data,
  output logic         err_corrected,
  output logic         err_uncorrectable,

  input  logic         evict_allocate,
  output logic         evict_free,
  output logic         evict_freed,
  output logic         evict_valid,
  input  logic         evict_grant,
  output logic         evict_beat_valid,
  output logic         evict_beat,
  output logic [287:0] evict_data
);

  logic [575:0] group_next;
  logic [575:0] group_line;
  logic         group_read;
  logic         group_write;
  logic         group_evict;
  logic [7:0]   group_txid;
  logic         group_poison;

  logic [511:0] decoded;
  logic [7:0]   word_expected [8];
  logic [7:0]   word_syndrome [8];

  logic [511:0] corrected_line;
  logic         corrected_read;
  logic         corrected_write;
  logic [7:0]   corrected_syndromes [8];
  logic [7:0]   corrected_words;
  logic [7:0]   uncorrectable_words;
  logic         uncorrectable_any;
  logic [7:0]   corrected_txid;
  logic         corrected_poison;

  logic         second_beat;
  logic         evict_busy;
  logic [287:0] evict_high;
  logic         corrected_clk;
  logic         evict_load_clk;
  logic         evict_shift_clk;

  // Group mux
  // Copy w of the select picks word w of the line, and copy 8 its check bytes.
  always_comb begin
    group_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < 8; w++)
        group_next[288*(w/4) + 64*(w%4) +: 64] |= {64{read_select[w][g]}} & group_rdata[576*g + 288*(w/4) + 64*(w%4) +: 64];
      group_next[256 +: 32] |= {32{read_select[8][g]}} & group_rdata[576*g + 256 +: 32];
      group_next[544 +: 32] |= {32{read_select[8][g]}} & group_rdata[576*g + 544 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    group_line <= group_next;
    group_txid <= respond_txid;
    group_poison <= respond_poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_read <= 1'b0;
      group_write <= 1'b0;
      group_evict <= 1'b0;
    end else begin
      group_read <= respond_read;
      group_write <= respond_write;
      group_evict <= evict_read;
    end
  end

  // Correction
  // The words are corrected in this cycle and their syndromes registered with
  // them. The flags take the next cycle: decoding an all-zero word against a
  // registered syndrome as its check bits gives that syndrome's flags.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar w = 0; w < 8; w++) begin : g_word
    localparam int BEAT = 288 * (w / 4);

    slc_secded_decode u_decode (
      .data           (group_line[BEAT + 64*(w%4) +: 64]),
      .check          (group_line[BEAT + 256 + 8*(w%4) +: 8]),
      .corrected_data (decoded[64*w +: 64]),
      .corrected      (),
      .uncorrectable  ()
    );

    slc_secded_encode u_encode (
      .data  (group_line[BEAT + 64*(w%4) +: 64]),
      .check (word_expected[w])
    );

    assign word_syndrome[w] = word_expected[w] ^ group_line[BEAT + 256 + 8*(w%4) +: 8];

    slc_secded_decode u_flags (
      .data           (64'd0),
      .check          (corrected_syndromes[w]),
      .corrected_data (),
      .corrected      (corrected_words[w]),
      .uncorrectable  (uncorrectable_words[w])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  slc_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (group_read),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_line <= decoded;
    corrected_syndromes <= word_syndrome;
    corrected_poison <= group_poison;
  end

  always_ff @(posedge clk) begin
    if (group_read || group_write)
      corrected_txid <= group_txid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_read <= 1'b0;
      corrected_write <= 1'b0;
    end else begin
      corrected_read <= group_read;
      corrected_write <= group_write;
    end
  end

  assign uncorrectable_any = |uncorrectable_words;

  // Response output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_beat <= 1'b0;
      second_beat <= 1'b0;
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      rsp_valid <= corrected_read || corrected_write || second_beat;
      rsp_beat <= second_beat;
      second_beat <= corrected_read;
      err_corrected <= corrected_read && |corrected_words;
      err_uncorrectable <= corrected_read && uncorrectable_any;
    end
  end

  always_ff @(posedge clk) begin
    if (corrected_read || corrected_write) begin
      rsp_write <= corrected_write;
      rsp_txid <= corrected_txid;
      rsp_error <= corrected_read && (corrected_poison || uncorrectable_any);
    end
    if (second_beat)
      rsp_data <= corrected_line[511:256];
    else if (corrected_write)
      rsp_data <= '0;
    else
      rsp_data <= corrected_line[255:0];
  end

  // Evict register
  slc_clock_gate u_evict_load_gate (
    .clk         (clk),
    .enable      (group_evict),
    .test_enable (scan_en),
    .gated_clk   (evict_load_clk)
  );

  slc_clock_gate u_evict_shift_gate (
    .clk         (clk),
    .enable      (group_evict || (evict_beat_valid && !evict_beat)),
    .test_enable (scan_en),
    .gated_clk   (evict_shift_clk)
  );

  always_ff @(posedge evict_load_clk) begin
    evict_high <= group_line[575:288];
  end

  always_ff @(posedge evict_shift_clk) begin
    evict_data <= group_evict ? group_line[287:0] : evict_high;
  end

  // The register is free for the next victim from its grant on. That victim's line
  // is loaded two cycles after its decision, so at the earliest one edge after the
  // top has taken the second beat of this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy <= 1'b0;
      evict_valid <= 1'b0;
      evict_beat_valid <= 1'b0;
      evict_beat <= 1'b0;
      evict_freed <= 1'b0;
    end else begin
      evict_freed <= 1'b0;
      if (evict_allocate)
        evict_busy <= 1'b1;
      if (group_evict)
        evict_valid <= 1'b1;
      if (evict_valid && evict_grant) begin
        evict_busy <= 1'b0;
        evict_freed <= 1'b1;
        evict_valid <= 1'b0;
        evict_beat_valid <= 1'b1;
        evict_beat <= 1'b0;
      end else if (evict_beat_valid && !evict_beat) begin
        evict_beat <= 1'b1;
      end else if (evict_beat_valid) begin
        evict_beat_valid <= 1'b0;
        evict_beat <= 1'b0;
      end
    end
  end

  assign evict_free = !evict_busy;

`ifndef SYNTHESIS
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

  evict_load_after_send: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    group_evict |-> !evict_valid && !(evict_beat_valid && !evict_beat));
`endif

endmodule
