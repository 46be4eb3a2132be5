// March C- sequencer for every macro of the slice at once, one operation a cycle.
// A start clears the collars' fail flags, then runs the six elements over 256
// rows (64-row macros ignore rows 64 and up) and raises done once the last
// compare has had time to reach the fail inputs. A fall of bist_mode aborts the
// run. The operation bus and the collected fail flags are registered.
module slc_bist_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_op_valid,
  output logic         bist_op_write,
  output logic [7:0]   bist_op_addr,
  output logic         bist_op_data,
  output logic         bist_op_clear,
  output logic         bist_done,
  input  logic [91:0]  bank_fail,
  input  logic [4:0]   fill_buffer_fail,
  input  logic [4:0]   writeback_buffer_fail,
  output logic [101:0] bist_fail,
  output logic         bist_fail_any
);

  // Cycles from the last operation until its compare result has come back
  // through the collar and the registers on the way to the fail inputs.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic       start_previous;
  logic       start_pulse;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [4:0] drain_count;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_data;
  logic       last_address;

  // Start on a rise of the start level in BIST mode
  assign start_pulse = bist_start && !start_previous && bist_mode;

  // March C- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || second_op;
  assign op_data = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // Sequencer
  // The clear output is 1 in reset, so that a core reset clears the collars'
  // fail flags, which have no reset of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      start_previous <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
      drain_count <= 5'd0;
      bist_done <= 1'b0;
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      bist_op_addr <= 8'd0;
      bist_op_data <= 1'b0;
      bist_op_clear <= 1'b1;
    end else begin
      start_previous <= bist_start;
      bist_op_valid <= 1'b0;
      bist_op_clear <= 1'b0;

      if (start_pulse) begin
        state <= CLEAR;
        bist_done <= 1'b0;
      end else if (!bist_mode) begin
        state <= IDLE;
      end else begin
        case (state)
          CLEAR: begin
            bist_op_clear <= 1'b1;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 8'd0;
            state <= RUN;
          end
          RUN: begin
            bist_op_valid <= 1'b1;
            bist_op_write <= op_write;
            bist_op_addr <= address;
            bist_op_data <= op_data;
            if (two_ops && !second_op) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (!last_address) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
              end else if (element == 3'd5) begin
                drain_count <= 5'(DRAIN_CYCLES - 1);
                state <= DRAIN;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              end
            end
          end
          DRAIN: begin
            drain_count <= drain_count - 5'd1;
            if (drain_count == 5'd0) begin
              bist_done <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Fail flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
      bist_fail_any <= 1'b0;
    end else begin
      bist_fail <= {writeback_buffer_fail, fill_buffer_fail, bank_fail};
      bist_fail_any <= |{writeback_buffer_fail, fill_buffer_fail, bank_fail};
    end
  end

endmodule
