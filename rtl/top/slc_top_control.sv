// Resets, link readiness and error events of the top. The datapath units stay in reset
// while bist_mode is 1, so they start empty together with the banks' initialization walk.
// Each datapath unit registers the datapath reset level itself, alongside the copy here.
// The links may rise once every bank reports its walk done, outside test and BIST.
module slc_top_control (
  input  logic       clk,
  input  logic       core_rst_sync_n,
  input  logic       test_mode,
  input  logic       bist_mode,

  output logic       core_rst_n,
  output logic       datapath_rst_level_n,
  output logic [3:0] bank_rst_n,

  input  logic [3:0] walk_done,
  output logic       walk_done_all,
  output logic       link_ready,

  input  logic [3:0] bank_err_corrected,
  input  logic [3:0] bank_err_uncorrectable,
  input  logic [3:0] bank_err_parity,
  input  logic       writeback_corrected,
  input  logic       writeback_uncorrectable,
  input  logic       fill_error,
  output logic       err_corrected,
  output logic       err_uncorrectable,
  output logic       err_parity,
  output logic       err_fill
);

  // Reset levels, registered near their loads
  logic datapath_rst_n;

  assign datapath_rst_level_n = core_rst_sync_n && !bist_mode;

  always_ff @(posedge clk) begin
    core_rst_n     <= core_rst_sync_n;
    datapath_rst_n <= datapath_rst_level_n;
    bank_rst_n     <= {4{core_rst_sync_n}};
  end

  // Walk done
  logic [3:0] walk_done_q;

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) begin
      walk_done_q   <= 4'b0000;
      walk_done_all <= 1'b0;
    end else begin
      walk_done_q   <= walk_done;
      walk_done_all <= &walk_done_q;
    end
  end

  assign link_ready = datapath_rst_n && walk_done_all && !test_mode;

  // Error events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      err_corrected     <= 1'b0;
      err_uncorrectable <= 1'b0;
      err_parity        <= 1'b0;
      err_fill          <= 1'b0;
    end else begin
      err_corrected     <= |bank_err_corrected || writeback_corrected;
      err_uncorrectable <= |bank_err_uncorrectable || writeback_uncorrectable;
      err_parity        <= |bank_err_parity;
      err_fill          <= fill_error;
    end
  end

endmodule
