// Memory port at the south edge: every pin registered, the link level, and the credits of
// the four channels. Each write beat takes one write credit, and the second beat of a
// line waits for its own. Fills and acknowledges leave their pin registers in the next
// cycle, so each frees its flit buffer at once.
module slc_memory_link (
  input  logic              clk,
  input  logic              rst_level_n,
  input  logic              link_ready,

  output logic              mem_rd_valid,
  output logic [45:0]       mem_rd_addr,
  output logic [4:0]        mem_rd_id,
  input  logic              mem_rd_credit,

  output logic              mem_wr_valid,
  output logic [45:0]       mem_wr_addr,
  output logic [4:0]        mem_wr_id,
  output logic              mem_wr_beat,
  output logic              mem_wr_poison,
  output logic [255:0]      mem_wr_data,
  input  logic              mem_wr_credit,

  input  logic              mem_fill_valid,
  input  logic [4:0]        mem_fill_id,
  input  logic              mem_fill_beat,
  input  logic              mem_fill_error,
  input  logic [255:0]      mem_fill_data,
  output logic              mem_fill_credit,

  input  logic              mem_ack_valid,
  input  logic [4:0]        mem_ack_id,
  output logic              mem_ack_credit,

  output logic              mem_up,
  input  logic              mem_peer_up,

  output logic              mem_link_up,

  output logic              fill_valid,
  output logic [4:0]        fill_id,
  output logic              fill_beat,
  output logic              fill_error,
  output logic [255:0]      fill_data,

  output logic              ack_valid,
  output logic [4:0]        ack_id,

  input  logic              command_valid,
  input  logic [4:0]        command_entry,
  input  logic [1:0]        command_bank,
  input  logic [43:0]       command_addr,
  output logic              command_issue,

  output logic              write_credit_ok,
  input  logic              write_credit_take,
  input  logic              write_valid,
  input  logic [4:0]        write_id,
  input  logic [45:0]       write_addr,
  input  logic              write_beat,
  input  logic              write_poison,
  input  logic [255:0]      write_data
);

  // Datapath reset, registered inside the unit so that its fanout stays local. Every
  // unit's copy and the one in the top control take the same level on the same edge.
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_n <= rst_level_n;
  end

  // Link level
  logic mem_up_q;
  logic mem_peer_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_up_q      <= 1'b0;
      mem_peer_up_q <= 1'b0;
    end else begin
      mem_up_q      <= link_ready;
      mem_peer_up_q <= mem_peer_up;
    end
  end

  assign mem_up = mem_up_q;
  assign mem_link_up = mem_up_q && mem_peer_up_q;

  // Fill and acknowledge pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      ack_valid  <= 1'b0;
    end else begin
      fill_valid <= mem_fill_valid && mem_link_up;
      ack_valid  <= mem_ack_valid && mem_link_up;
    end
  end

  always_ff @(posedge clk) begin
    fill_id    <= mem_fill_id;
    fill_beat  <= mem_fill_beat;
    fill_error <= mem_fill_error;
    fill_data  <= mem_fill_data;
    ack_id     <= mem_ack_id;
  end

  // Fill and acknowledge credits: four on link up, then one per freed flit buffer
  logic [2:0] fill_owed;
  logic [2:0] ack_owed;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_link_up) begin
      fill_owed       <= 3'd4;
      ack_owed        <= 3'd4;
      mem_fill_credit <= 1'b0;
      mem_ack_credit  <= 1'b0;
    end else begin
      fill_owed       <= fill_owed - 3'(fill_owed != 3'd0) + 3'(fill_valid);
      ack_owed        <= ack_owed - 3'(ack_owed != 3'd0) + 3'(ack_valid);
      mem_fill_credit <= fill_owed != 3'd0;
      mem_ack_credit  <= ack_owed != 3'd0;
    end
  end

  // Read and write credits from memory
  logic       rd_credit_returned;
  logic       wr_credit_returned;
  logic [3:0] rd_credits;
  logic [3:0] wr_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit_returned <= 1'b0;
      wr_credit_returned <= 1'b0;
    end else begin
      rd_credit_returned <= mem_rd_credit;
      wr_credit_returned <= mem_wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_link_up) begin
      rd_credits <= 4'd0;
      wr_credits <= 4'd0;
    end else begin
      rd_credits <= rd_credits + 4'(rd_credit_returned) - 4'(command_issue);
      wr_credits <= wr_credits + 4'(wr_credit_returned) - 4'(write_credit_take);
    end
  end

  assign write_credit_ok = mem_link_up && wr_credits != 4'd0;

  // Read command pin register
  assign command_issue = command_valid && mem_link_up && rd_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_rd_valid <= 1'b0;
    else
      mem_rd_valid <= command_issue;
  end

  always_ff @(posedge clk) begin
    mem_rd_addr <= {command_addr, command_bank};
    mem_rd_id   <= command_entry;
  end

  // Write pin register
  always_ff @(posedge clk) begin
    if (!rst_n)
      mem_wr_valid <= 1'b0;
    else
      mem_wr_valid <= write_valid && mem_link_up;
  end

  always_ff @(posedge clk) begin
    mem_wr_addr   <= write_addr;
    mem_wr_id     <= write_id;
    mem_wr_beat   <= write_beat;
    mem_wr_poison <= write_poison;
    mem_wr_data   <= write_data;
  end

endmodule
