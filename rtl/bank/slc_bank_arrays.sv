// Tag and data macros of the bank with their BIST collar. In BIST mode the
// registered BIST operation drives every macro through a mux ahead of its
// inputs, and read data is compared with the background one cycle after the
// read edge; a mismatch sets the macro's sticky fail flag. Fail flags are ordered
// tag macros first, then per group its four data macros and its check macro.
module slc_bank_arrays #(
  parameter  int WAYS = 16,
  localparam int GROUPS = (WAYS + 3) / 4,
  localparam int MACROS = 3 + 5 * GROUPS
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    tag_ce,
  input  logic                    tag_we,
  input  logic [5:0]              tag_addr,
  input  logic [767:0]            tag_wdata,
  output logic [767:0]            tag_rdata,

  input  logic [GROUPS-1:0]       data_ce,
  input  logic                    data_we,
  input  logic [7:0]              data_addr,
  input  logic [575:0]            data_wdata,
  output logic [GROUPS*576-1:0]   data_rdata,

  input  logic                    bist_mode,
  input  logic                    bist_op_valid,
  input  logic                    bist_op_write,
  input  logic [7:0]              bist_op_addr,
  input  logic                    bist_op_data,
  input  logic                    bist_op_clear,
  output logic [MACROS-1:0]       bist_fail
);

  logic [GROUPS+1:0] collar_mode;
  logic        op_valid;
  logic        op_write;
  logic [7:0]  op_addr;
  logic        op_data;
  logic        op_clear;
  logic        tag_expect;
  logic        data_expect;
  logic        expect_data;
  logic [MACROS-1:0] mismatch;

  logic        tag_macro_ce;
  logic        tag_macro_we;
  logic [5:0]  tag_macro_addr;
  logic [767:0] tag_macro_wdata;
  logic [575:0] data_macro_wdata;

  // BIST operation register
  // The tag macros, each data group and the shared data inputs have their own
  // copy of the mode, as the mode selects a mux ahead of every macro input.
  always_ff @(posedge clk) begin
    if (!rst_n)
      collar_mode <= '0;
    else
      collar_mode <= {(GROUPS+2){bist_mode}};
  end

  always_ff @(posedge clk) begin
    op_write <= bist_op_write;
    op_addr <= bist_op_addr;
    op_data <= bist_op_data;
    expect_data <= op_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_clear <= 1'b0;
      tag_expect <= 1'b0;
      data_expect <= 1'b0;
    end else begin
      op_valid <= bist_op_valid;
      op_clear <= bist_op_clear;
      tag_expect <= collar_mode[0] && op_valid && !op_write && op_addr[7:6] == 2'b00;
      data_expect <= collar_mode[0] && op_valid && !op_write;
    end
  end

  // Collar mux of the tag macros
  assign tag_macro_ce = collar_mode[0] ? op_valid && op_addr[7:6] == 2'b00 : tag_ce;
  assign tag_macro_we = collar_mode[0] ? op_write : tag_we;
  assign tag_macro_addr = collar_mode[0] ? op_addr[5:0] : tag_addr;
  assign tag_macro_wdata = collar_mode[0] ? {768{op_data}} : tag_wdata;

  // Every group is written with the same line, so one mux serves their data inputs.
  assign data_macro_wdata = collar_mode[GROUPS+1] ? {576{op_data}} : data_wdata;

  // Tag macros
  for (genvar m = 0; m < 3; m++) begin : g_tag
    slc_sram_64x256 u_tag (
      .clk   (clk),
      .ce    (tag_macro_ce),
      .we    (tag_macro_we),
      .addr  (tag_macro_addr),
      .wdata (tag_macro_wdata[256*m +: 256]),
      .rdata (tag_rdata[256*m +: 256])
    );

    assign mismatch[m] = tag_expect && tag_rdata[256*m +: 256] != {256{expect_data}};
  end

  // Data groups: macro m holds words 2m and 2m+1, the check macro every check byte
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic         group_ce;
    logic         group_we;
    logic [7:0]   group_addr;
    logic [63:0]  check_rdata;

    assign group_ce = collar_mode[g+1] ? op_valid : data_ce[g];
    assign group_we = collar_mode[g+1] ? op_write : data_we;
    assign group_addr = collar_mode[g+1] ? op_addr : data_addr;

    for (genvar m = 0; m < 4; m++) begin : g_data
      localparam int OFFSET = 288 * (m / 2) + 128 * (m % 2);

      slc_sram_256x128 u_data (
        .clk   (clk),
        .ce    (group_ce),
        .we    (group_we),
        .addr  (group_addr),
        .wdata (data_macro_wdata[OFFSET +: 128]),
        .rdata (data_rdata[576*g + OFFSET +: 128])
      );

      assign mismatch[3 + 5*g + m] = data_expect && data_rdata[576*g + OFFSET +: 128] != {128{expect_data}};
    end

    slc_sram_256x64 u_check (
      .clk   (clk),
      .ce    (group_ce),
      .we    (group_we),
      .addr  (group_addr),
      .wdata ({data_macro_wdata[544 +: 32], data_macro_wdata[256 +: 32]}),
      .rdata (check_rdata)
    );

    assign data_rdata[576*g + 256 +: 32] = check_rdata[31:0];
    assign data_rdata[576*g + 544 +: 32] = check_rdata[63:32];
    assign mismatch[3 + 5*g + 4] = data_expect && check_rdata != {64{expect_data}};
  end

  // Fail flags
  always_ff @(posedge clk) begin
    if (!rst_n || op_clear)
      bist_fail <= '0;
    else
      bist_fail <= bist_fail | mismatch;
  end

endmodule
