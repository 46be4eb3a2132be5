// Core-side registers behind the AHB-Lite handshake: STATUS, ERROR, TARGET,
// COUNT and OVER. A request is carried out once, in the first cycle in which the
// synchronized request is high and the acknowledge low, and the acknowledge then
// holds the read data until the request falls.
module slc_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         core_ready,
  output logic [207:0] targets,
  input  logic [207:0] counts,
  input  logic [15:0]  over,
  input  logic         walk_done,
  input  logic         mesh_up,
  input  logic         mem_up,
  input  logic         test_mode,
  input  logic         bist_mode,
  input  logic         err_corrected,
  input  logic         err_uncorrectable,
  input  logic         err_parity,
  input  logic         err_fill
);

  localparam logic [12:0] TARGET_RESET = 13'd4096;

  logic        req_sync;
  logic        access;
  logic        error_write;
  logic [3:0]  error_flags;
  logic [3:0]  error_events;
  logic [31:0] read_value;

  // Request
  slc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reg_req),
    .data_out (req_sync)
  );

  assign access = req_sync && !reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      reg_ack <= req_sync;
      core_ready <= 1'b1;
    end
  end

  // Targets
  always_ff @(posedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (!rst_n) begin
        targets[13*c+:13] <= TARGET_RESET;
      end else if (access && reg_write && reg_addr == 10'h040 + 10'(c)) begin
        targets[13*c+:13] <= reg_wdata[12:0];
      end
    end
  end

  // Error flags
  // An event in the cycle of a clearing write sets its flag.
  assign error_write = access && reg_write && (reg_addr == 10'd2);
  assign error_events = {err_fill, err_parity, err_uncorrectable, err_corrected};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 4'd0;
    end else if (error_write) begin
      error_flags <= (error_flags & ~reg_wdata[3:0]) | error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // Read data
  always_comb begin
    read_value = '0;
    if (reg_addr == 10'd1) begin
      read_value[4:0] = {bist_mode, test_mode, mem_up, mesh_up, walk_done};
    end
    if (reg_addr == 10'd2) begin
      read_value[3:0] = error_flags;
    end
    if (reg_addr[9:4] == 6'h04) begin
      read_value[12:0] = targets[13*reg_addr[3:0]+:13];
    end
    if (reg_addr[9:4] == 6'h06) begin
      read_value[12:0] = counts[13*reg_addr[3:0]+:13];
    end
    if (reg_addr == 10'h070) begin
      read_value[15:0] = over;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
    end
  end

endmodule
