// AHB-Lite slave in the fabric domain. It answers ID at once and reaches every
// other register through a four-phase request and acknowledge handshake with
// slc_registers, whose address, write flag and data are held in a register
// without reset that changes only while the request is low. Bad transfers, and
// transfers to the core while it is in reset or in test mode, end with the
// two-cycle ERROR.
module slc_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        core_ready,
  input  logic        test_mode
);

  localparam logic [31:0] ID_VALUE = 32'h51C0_0100;

  typedef enum logic [1:0] {
    READY,
    ERROR,
    START,
    WAIT
  } state_t;

  logic       fab_rst_sync_n;
  logic       ack_sync;
  logic       core_ready_sync;
  logic       test_mode_sync;
  logic       core_open;
  state_t     state;
  logic       taken;
  logic [9:0] word;
  logic       register_exists;
  logic       transfer_bad;
  logic       transfer_id;
  logic [9:0] pending_addr;
  logic       pending_write;

  // Fabric reset
  slc_reset_sync u_reset_sync (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .sync_rst_n  (fab_rst_sync_n)
  );

  // Core side status
  // These synchronizers have no reset, so that after a fabric reset they still
  // show a core acknowledge that is returning to zero.
  slc_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .data_in  ({test_mode, core_ready, reg_ack}),
    .data_out ({test_mode_sync, core_ready_sync, ack_sync})
  );

  // In test mode the register block's clock stops outside the scan pulses and its
  // handshake registers carry chain data, so we answer without it.
  assign core_open = core_ready_sync && !test_mode_sync;

  // Address decode
  assign taken = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[11:2];

  always_comb begin
    register_exists = 1'b0;
    if (word <= 10'd2) begin
      register_exists = 1'b1;
    end
    if (word >= 10'h040 && word <= 10'h04F) begin
      register_exists = 1'b1;
    end
    if (word >= 10'h060 && word <= 10'h070) begin
      register_exists = 1'b1;
    end
  end

  assign transfer_bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00) || !register_exists;
  assign transfer_id = (word == 10'd0);

  // Transfer control
  // After a fabric reset the request stays low for at least the synchronized
  // reset and one address phase, several core cycles, so the core has seen it
  // fall before the held register can change.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_sync_n) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      reg_req <= 1'b0;
      pending_addr <= '0;
      pending_write <= 1'b0;
    end else begin
      case (state)
        READY: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (taken) begin
            if (transfer_bad || (!transfer_id && !core_open)) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (transfer_id) begin
              ahb_hrdata <= ID_VALUE;
            end else begin
              state <= START;
              ahb_hreadyout <= 1'b0;
              pending_addr <= word;
              pending_write <= ahb_hwrite;
            end
          end
        end
        ERROR: begin
          state <= READY;
          ahb_hreadyout <= 1'b1;
        end
        START: begin
          if (!core_open) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT;
            reg_req <= 1'b1;
          end
        end
        default: begin
          if (ack_sync) begin
            state <= READY;
            reg_req <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= reg_rdata;
          end else if (!core_open) begin
            state <= ERROR;
            reg_req <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
      endcase
    end
  end

  // Held request
  always_ff @(posedge fab_clk) begin
    if (state == START && !reg_req && !ack_sync) begin
      reg_addr <= pending_addr;
      reg_write <= pending_write;
      reg_wdata <= ahb_hwdata;
    end
  end

endmodule
