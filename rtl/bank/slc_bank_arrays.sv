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

  logic [GROUPS:0] collar_mode;
  logic [5:0]  tag_collar;
  logic [5:0]  tag_background;
  logic [4:0]  data_collar;
  logic [4:0]  data_background;
  logic        pin_valid;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic        pin_data;
  logic        op_valid;
  logic        op_write;
  logic [7:0]  op_addr;
  logic        op_clear;
  logic        tag_expect;
  logic        data_expect;
  logic        expect_data;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] fail_flags;

  logic        tag_macro_ce;
  logic        tag_macro_we;
  logic [5:0]  tag_macro_addr;
  logic [767:0] tag_macro_wdata;
  logic [575:0] data_macro_wdata;

  // BIST operation registers
  // The operation passes a register at the pins and then the one that drives the
  // macros, so that the background reaches the macros from copies next to them.
  // The mode selects a mux ahead of every macro input, so the tag macros and each
  // data group have their own copy of it for their controls. The write data takes
  // a copy of the mode and of the background for every 128 bits of the tag row, for
  // each data macro's words and for the check bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_mode <= '0;
      tag_collar <= '0;
      data_collar <= '0;
    end else begin
      collar_mode <= {(GROUPS+1){bist_mode}};
      tag_collar <= {6{bist_mode}};
      data_collar <= {5{bist_mode}};
    end
  end

  always_ff @(posedge clk) begin
    pin_write <= bist_op_write;
    pin_addr <= bist_op_addr;
    pin_data <= bist_op_data;
    op_write <= pin_write;
    op_addr <= pin_addr;
    tag_background <= {6{pin_data}};
    data_background <= {5{pin_data}};
    expect_data <= data_background[4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      op_valid <= 1'b0;
      op_clear <= 1'b0;
      tag_expect <= 1'b0;
      data_expect <= 1'b0;
    end else begin
      pin_valid <= bist_op_valid;
      op_valid <= pin_valid;
      op_clear <= bist_op_clear;
      tag_expect <= collar_mode[0] && op_valid && !op_write && op_addr[7:6] == 2'b00;
      data_expect <= collar_mode[0] && op_valid && !op_write;
    end
  end

  // Collar mux of the tag macros
  assign tag_macro_ce = collar_mode[0] ? op_valid && op_addr[7:6] == 2'b00 : tag_ce;
  assign tag_macro_we = collar_mode[0] ? op_write : tag_we;
  assign tag_macro_addr = collar_mode[0] ? op_addr[5:0] : tag_addr;

  for (genvar part = 0; part < 6; part++) begin : g_tag_wdata
    assign tag_macro_wdata[128*part +: 128] = tag_collar[part] ? {128{tag_background[part]}} : tag_wdata[128*part +: 128];
  end

  // Every group is written with the same line, so one mux serves their data inputs.
  for (genvar m = 0; m < 4; m++) begin : g_data_wdata
    localparam int OFFSET = 288 * (m / 2) + 128 * (m % 2);

    assign data_macro_wdata[OFFSET +: 128] = data_collar[m] ? {128{data_background[m]}} : data_wdata[OFFSET +: 128];
  end

  assign data_macro_wdata[256 +: 32] = data_collar[4] ? {32{data_background[4]}} : data_wdata[256 +: 32];
  assign data_macro_wdata[544 +: 32] = data_collar[4] ? {32{data_background[4]}} : data_wdata[544 +: 32];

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

    // The background chooses between an AND and an OR of the read data, so it
    // drives one mux per macro rather than every read bit.
    assign mismatch[m] = tag_expect && (expect_data ? !(&tag_rdata[256*m +: 256]) : |tag_rdata[256*m +: 256]);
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

      assign mismatch[3 + 5*g + m] = data_expect && (expect_data ? !(&data_rdata[576*g + OFFSET +: 128])
                                                                 : |data_rdata[576*g + OFFSET +: 128]);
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
    assign mismatch[3 + 5*g + 4] = data_expect && (expect_data ? !(&check_rdata) : |check_rdata);
  end

  // Fail flags
  // The pins take their own copy of the sticky flags, so that it can sit at the
  // pins while the copy that holds the flags stays by the compares.
  always_ff @(posedge clk) begin
    if (!rst_n || op_clear) begin
      fail_flags <= '0;
      bist_fail <= '0;
    end else begin
      fail_flags <= fail_flags | mismatch;
      bist_fail <= fail_flags | mismatch;
    end
  end

endmodule
