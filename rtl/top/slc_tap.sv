// IEEE 1149.1 test access port with a 4-bit instruction register and the
// IDCODE, TEST_CTRL, BIST_CTRL, BIST_STATUS and BYPASS data registers. All data
// registers share one shift register whose serial input enters at the selected
// register's length. The instruction, TEST_CTRL and BIST_CTRL take their new
// values on the falling edge of TCK in Update-IR and Update-DR, and TDO is also
// launched on the falling edge.
module slc_tap (
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n,
  output logic         test_mode,
  output logic         bist_mode,
  output logic         bist_start,
  input  logic         bist_done,
  input  logic         bist_fail_any,
  input  logic [101:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1051_C001;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  logic         tap_rst_n;
  tap_state_t   state;
  tap_state_t   state_next;
  logic [3:0]   instruction;
  logic [3:0]   instruction_shift;
  logic [103:0] data_shift;
  logic [103:0] data_shift_next;
  logic [1:0]   test_control;
  logic         start;
  logic         status_valid;
  logic [103:0] status;
  logic         tdo;

  // TAP reset
  slc_reset_sync u_reset_sync (
    .clk         (jtag_tck),
    .async_rst_n (jtag_trst_n),
    .sync_rst_n  (tap_rst_n)
  );

  // BIST status
  slc_sync #(
    .WIDTH (104)
  ) u_status_sync (
    .clk      (jtag_tck),
    .rst_n    (tap_rst_n),
    .data_in  ({bist_fail, bist_fail_any, bist_done}),
    .data_out (status)
  );

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(negedge jtag_tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  // Data registers
  always_comb begin
    data_shift_next = {1'b0, data_shift[103:1]};
    case (instruction)
      IR_IDCODE:      data_shift_next[31] = jtag_tdi;
      IR_TEST_CTRL:   data_shift_next[1] = jtag_tdi;
      IR_BIST_STATUS: data_shift_next[103] = jtag_tdi;
      default:        data_shift_next[0] = jtag_tdi;
    endcase
  end

  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      data_shift <= {72'd0, IDCODE_VALUE};
        IR_TEST_CTRL:   data_shift <= {102'd0, test_control};
        IR_BIST_CTRL:   data_shift <= {103'd0, start};
        IR_BIST_STATUS: data_shift <= status & {104{status_valid}};
        default:        data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shift_next;
    end
  end

  // Test control and BIST start
  // Status reads as zero after a TAP reset until the next start.
  always_ff @(negedge jtag_tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      test_control <= 2'b00;
      start <= 1'b0;
      status_valid <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == IR_TEST_CTRL) begin
        test_control <= data_shift[1:0];
      end
      if (instruction == IR_BIST_CTRL) begin
        start <= data_shift[0];
        if (data_shift[0] && !start && test_control[1]) begin
          status_valid <= 1'b1;
        end
      end
    end
  end

  // The reset level gates the outputs, and TDO below, so that they fall as soon
  // as TRST is asserted, even while TCK is stopped.
  assign test_mode = test_control[0] && tap_rst_n;
  assign bist_mode = test_control[1] && tap_rst_n;
  assign bist_start = start && tap_rst_n;

  // TDO
  always_ff @(negedge jtag_tck) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  assign jtag_tdo = tdo && tap_rst_n;

endmodule
