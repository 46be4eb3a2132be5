// Memory peer of the slice: read, write, fill and acknowledge channels with credits
`timescale 1ns/1ps
module slc_tb_memory
  import slc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        mem_up,
  output logic        mem_peer_up,

  input  logic        mem_rd_valid,
  input  logic [45:0] mem_rd_addr,
  input  logic [4:0]  mem_rd_id,
  output logic        mem_rd_credit,

  input  logic        mem_wr_valid,
  input  logic [45:0] mem_wr_addr,
  input  logic [4:0]  mem_wr_id,
  input  logic        mem_wr_beat,
  input  logic        mem_wr_poison,
  input  logic [255:0] mem_wr_data,
  output logic        mem_wr_credit,

  output logic        mem_fill_valid,
  output logic [4:0]  mem_fill_id,
  output logic        mem_fill_beat,
  output logic        mem_fill_error,
  output logic [255:0] mem_fill_data,
  input  logic        mem_fill_credit,

  output logic        mem_ack_valid,
  output logic [4:0]  mem_ack_id,
  input  logic        mem_ack_credit
);

  // A variable bound keeps the simulator from unrolling the loops over entries
  int entry_count = 32;

  bit trace = 0;
  initial trace = $test$plusargs("trace");

  // Controls set by the test
  int rd_buffers = 15;
  int wr_buffers = 15;
  int fill_latency_min = 8;
  int fill_latency_max = 40;
  int ack_latency_min = 4;
  int ack_latency_max = 30;
  int free_latency_max = 3;
  int wr_free_delay = -1;
  bit in_order = 0;
  bit hold_wr_credits = 0;
  bit stall_fills = 0;
  bit stall_acks = 0;
  bit ack_held [32];
  bit peer_up_request = 1;

  // Contents
  line_t      data [line_addr_t];
  logic [1:0] poison [line_addr_t];
  bit         fill_error_once [line_addr_t];

  // Logs for the scoreboard and the figures
  line_addr_t read_log [$];
  line_addr_t write_log [$];
  logic [4:0] write_id_log [$];
  line_t      write_data_log [$];
  logic [1:0] write_poison_log [$];
  line_addr_t lost_reads [$];
  line_addr_t late_reads [$];
  line_addr_t lost_writes [$];
  int unsigned read_commands = 0;
  int unsigned fill_lines = 0;
  int unsigned write_lines = 0;
  int unsigned acks = 0;
  int unsigned link_losses = 0;
  longint unsigned write_flit_cycles [$];
  longint unsigned write_credit_cycles [$];

  // Link and credit state
  bit link = 0;
  int slice_rd_credits = 0;
  int slice_wr_credits = 0;
  int rd_owed = 0;
  int wr_owed = 0;
  int fill_credits = 0;
  int ack_credits = 0;
  longint unsigned rd_free_at [$];
  longint unsigned wr_free_at [$];
  longint unsigned peer_down_cycle = 0;

  // Read entries by fill buffer id
  bit              rd_busy [32];
  line_addr_t      rd_addr [32];
  line_t           rd_line [32];
  logic [1:0]      rd_error [32];
  logic [1:0]      rd_sent [32];
  longint unsigned rd_ready [32];
  longint unsigned rd_order [32];
  longint unsigned rd_done_at [32];
  longint unsigned rd_sequence = 0;

  // Write entries by writeback buffer id
  bit              wr_busy [32];
  line_addr_t      wr_addr [32];
  bit              ack_pending [32];
  longint unsigned ack_ready [32];
  bit              beat1_due = 0;
  logic [4:0]      beat1_id = 0;
  line_addr_t      beat1_addr = 0;
  beat_t           beat0_data = 0;
  logic            beat0_poison = 0;

  initial begin
    for (int i = 0; i < entry_count; i++) begin
      rd_busy[i] = 0;
      wr_busy[i] = 0;
      ack_pending[i] = 0;
      ack_held[i] = 0;
      rd_addr[i] = 0;
      wr_addr[i] = 0;
      rd_line[i] = 0;
      rd_error[i] = 0;
      rd_sent[i] = 0;
      rd_ready[i] = 0;
      rd_order[i] = 0;
      rd_done_at[i] = 0;
      ack_ready[i] = 0;
    end
    mem_peer_up = 1;
    mem_rd_credit = 0;
    mem_wr_credit = 0;
    mem_fill_valid = 0;
    mem_fill_id = 0;
    mem_fill_beat = 0;
    mem_fill_error = 0;
    mem_fill_data = 0;
    mem_ack_valid = 0;
    mem_ack_id = 0;
  end

  function automatic line_t line_at(input line_addr_t addr);
    if (data.exists(addr))
      return data[addr];
    return line_of_seed(addr[31:0]);
  endfunction

  function automatic logic [1:0] poison_at(input line_addr_t addr);
    if (poison.exists(addr))
      return poison[addr];
    return 2'b00;
  endfunction

  function automatic void clear_contents();
    data.delete();
    poison.delete();
    fill_error_once.delete();
  endfunction

  function automatic void clear_logs();
    read_log.delete();
    write_log.delete();
    write_id_log.delete();
    write_data_log.delete();
    write_poison_log.delete();
    lost_reads.delete();
    late_reads.delete();
    lost_writes.delete();
    write_flit_cycles.delete();
    write_credit_cycles.delete();
  endfunction

  // Nothing outstanding at the memory
  function automatic bit idle();
    for (int i = 0; i < entry_count; i++)
      if (rd_busy[i] || wr_busy[i] || ack_pending[i])
        return 0;
    return !beat1_due;
  endfunction

  function automatic bit write_unacked(input line_addr_t addr);
    for (int i = 0; i < entry_count; i++)
      if (wr_busy[i] && wr_addr[i] == addr)
        return 1;
    return beat1_due && beat1_addr == addr;
  endfunction

  function automatic int draw(input int low, input int high);
    if (high <= low)
      return low;
    return int'($urandom_range(high, low));
  endfunction

  // Link loss: forget everything in flight, the slice sends it again. A fill whose last
  // beat went out in the two cycles before the fall may still be in the slice's receiver
  // when the slice sees the fall, so the slice may drop that beat and send the read again.
  function automatic void drop_link();
    link_losses++;
    for (int i = 0; i < entry_count; i++) begin
      if (rd_busy[i])
        lost_reads.push_back(rd_addr[i]);
      else if (rd_done_at[i] != 0 && rd_done_at[i] + 2 >= cycle)
        late_reads.push_back(rd_addr[i]);
      if (wr_busy[i])
        lost_writes.push_back(wr_addr[i]);
      rd_busy[i] = 0;
      wr_busy[i] = 0;
      ack_pending[i] = 0;
    end
    beat1_due = 0;
    link = 0;
  endfunction

  // Slice to memory
  function automatic void take_read();
    int id = int'(mem_rd_id);
    if (slice_rd_credits <= 0)
      fail("memory read command without a credit");
    slice_rd_credits--;
    rd_free_at.push_back(cycle + longint'(draw(0, free_latency_max)));
    if (id < WRITE_ENTRIES)
      fail($sformatf("memory read id %0d outside the fill entries %0d to 31", id, WRITE_ENTRIES));
    else if ((id - WRITE_ENTRIES) / BANK_FILL_ENTRIES != bank_of(mem_rd_addr))
      fail($sformatf("memory read id %0d is not a fill entry of bank %0d", id, bank_of(mem_rd_addr)));
    if (rd_busy[id])
      fail($sformatf("memory read id %0d reused before its fill", id));
    rd_busy[id] = 1;
    rd_addr[id] = mem_rd_addr;
    rd_line[id] = line_at(mem_rd_addr);
    rd_error[id] = poison_at(mem_rd_addr);
    if (fill_error_once.exists(mem_rd_addr)) begin
      rd_error[id][0] = 1;
      fill_error_once.delete(mem_rd_addr);
    end
    rd_sent[id] = 2'b00;
    rd_done_at[id] = 0;
    rd_ready[id] = cycle + longint'(draw(fill_latency_min, fill_latency_max));
    rd_order[id] = rd_sequence++;
    if (write_unacked(mem_rd_addr))
      fail($sformatf("memory read of line %h overtakes its unacknowledged writeback", mem_rd_addr));
    read_commands++;
    read_log.push_back(mem_rd_addr);
  endfunction

  function automatic void take_write();
    int id = int'(mem_wr_id);
    if (slice_wr_credits <= 0)
      fail("memory write flit without a credit");
    slice_wr_credits--;
    write_flit_cycles.push_back(cycle);
    if (wr_free_delay >= 0)
      wr_free_at.push_back(cycle + longint'(wr_free_delay));
    else
      wr_free_at.push_back(cycle + longint'(draw(0, free_latency_max)));
    if (!beat1_due) begin
      if (mem_wr_beat != 0)
        fail($sformatf("memory write starts with beat 1 (id %0d)", id));
      if (wr_busy[id] || ack_pending[id])
        fail($sformatf("memory write id %0d reused before its acknowledge", id));
      beat1_due = 1;
      beat1_id = mem_wr_id;
      beat1_addr = mem_wr_addr;
      beat0_data = mem_wr_data;
      beat0_poison = mem_wr_poison;
      return;
    end
    if (mem_wr_beat != 1 || mem_wr_id != beat1_id || mem_wr_addr != beat1_addr)
      fail($sformatf("memory write beat 1 does not follow beat 0 of id %0d line %h", beat1_id, beat1_addr));
    beat1_due = 0;
    data[beat1_addr] = {mem_wr_data, beat0_data};
    poison[beat1_addr] = {mem_wr_poison, beat0_poison};
    wr_busy[beat1_id] = 1;
    wr_addr[beat1_id] = beat1_addr;
    ack_pending[beat1_id] = 1;
    ack_ready[beat1_id] = cycle + longint'(draw(ack_latency_min, ack_latency_max));
    write_lines++;
    write_log.push_back(beat1_addr);
    write_id_log.push_back(beat1_id);
    write_data_log.push_back({mem_wr_data, beat0_data});
    write_poison_log.push_back({mem_wr_poison, beat0_poison});
  endfunction

  // Memory to slice
  function automatic void send_fill();
    int pick = -1;
    int ready_count = 0;
    int beat;
    if (stall_fills || fill_credits <= 0)
      return;
    for (int i = WRITE_ENTRIES; i < 32; i++) begin
      if (rd_busy[i] && rd_ready[i] <= cycle) begin
        ready_count++;
        if (in_order) begin
          if (pick < 0 || rd_order[i] < rd_order[pick])
            pick = i;
        end else if ($urandom_range(ready_count - 1, 0) == 0) begin
          pick = i;
        end
      end
    end
    if (pick < 0)
      return;
    if (rd_sent[pick] == 2'b00)
      beat = in_order ? 0 : int'($urandom_range(1, 0));
    else
      beat = rd_sent[pick][0] ? 1 : 0;
    mem_fill_valid = 1;
    mem_fill_id = 5'(pick);
    mem_fill_beat = beat[0];
    mem_fill_error = rd_error[pick][beat];
    mem_fill_data = rd_line[pick][256*beat +: 256];
    rd_sent[pick][beat] = 1;
    fill_credits--;
    if (rd_sent[pick] == 2'b11) begin
      rd_busy[pick] = 0;
      rd_done_at[pick] = cycle;
      fill_lines++;
    end
  endfunction

  function automatic void send_ack();
    int pick = -1;
    int ready_count = 0;
    if (stall_acks || ack_credits <= 0)
      return;
    for (int i = 0; i < entry_count; i++) begin
      if (ack_pending[i] && !ack_held[i] && ack_ready[i] <= cycle) begin
        ready_count++;
        if ($urandom_range(ready_count - 1, 0) == 0)
          pick = i;
      end
    end
    if (pick < 0)
      return;
    mem_ack_valid = 1;
    mem_ack_id = 5'(pick);
    ack_pending[pick] = 0;
    wr_busy[pick] = 0;
    ack_credits--;
    acks++;
  endfunction

  function automatic void return_credits();
    while (rd_free_at.size() > 0 && rd_free_at[0] <= cycle) begin
      void'(rd_free_at.pop_front());
      rd_owed++;
    end
    while (wr_free_at.size() > 0 && wr_free_at[0] <= cycle) begin
      void'(wr_free_at.pop_front());
      wr_owed++;
    end
    if (rd_owed > 0) begin
      mem_rd_credit = 1;
      rd_owed--;
      slice_rd_credits++;
    end
    if (!hold_wr_credits && wr_owed > 0) begin
      mem_wr_credit = 1;
      wr_owed--;
      slice_wr_credits++;
      write_credit_cycles.push_back(cycle);
    end
  endfunction

  function automatic void start_epoch();
    slice_rd_credits = 0;
    slice_wr_credits = 0;
    rd_owed = rd_buffers;
    wr_owed = wr_buffers;
    rd_free_at.delete();
    wr_free_at.delete();
    fill_credits = 0;
    ack_credits = 0;
    link = 1;
  endfunction

  // One cycle, at the falling edge: sample the slice, then drive
  always @(negedge clk) begin
    bit seen_up;
    bit drive_up;
    bit peer_lag;
    mem_rd_credit = 0;
    mem_wr_credit = 0;
    mem_fill_valid = 0;
    mem_fill_beat = 0;
    mem_fill_error = 0;
    mem_ack_valid = 0;

    seen_up = mem_up === 1'b1 && mem_peer_up === 1'b1;
    // Flits already launched when a link end falls are dropped without complaint
    peer_lag = (mem_peer_up === 1'b0 && cycle <= peer_down_cycle + 3) || cycle <= core_reset_cycle + 2;
    if (checks_on) begin
      if (seen_up) begin
        if (!link)
          start_epoch();
        if (mem_rd_valid === 1'b1)
          take_read();
        if (mem_wr_valid === 1'b1)
          take_write();
        if (mem_fill_credit === 1'b1) begin
          fill_credits++;
          if (fill_credits > 4)
            fail($sformatf("memory holds %0d fill credits, more than the slice's 4 buffers", fill_credits));
        end
        if (mem_ack_credit === 1'b1) begin
          ack_credits++;
          if (ack_credits > 4)
            fail($sformatf("memory holds %0d acknowledge credits, more than the slice's 4 buffers", ack_credits));
        end
      end else begin
        if (link)
          drop_link();
        link = 0;
        if (!peer_lag) begin
          if (mem_rd_valid === 1'b1)
            fail("memory read command while the memory link is down");
          if (mem_wr_valid === 1'b1)
            fail("memory write flit while the memory link is down");
          if (mem_fill_credit === 1'b1)
            fail("fill credit while the memory link is down");
          if (mem_ack_credit === 1'b1)
            fail("acknowledge credit while the memory link is down");
        end
      end
    end

    if (trace && (mem_rd_valid === 1'b1 || mem_wr_valid === 1'b1 || mem_fill_credit === 1'b1 || mem_ack_credit === 1'b1 || mem_up !== 1'b1))
      $display("cycle %0d memory: up %b | rd %b %h id %0d | wr %b %h id %0d beat %b poison %b | fill credit %b ack credit %b | credits rd %0d wr %0d fill %0d ack %0d",
               cycle, mem_up, mem_rd_valid, mem_rd_addr, mem_rd_id, mem_wr_valid, mem_wr_addr, mem_wr_id, mem_wr_beat, mem_wr_poison,
               mem_fill_credit, mem_ack_credit, slice_rd_credits, slice_wr_credits, fill_credits, ack_credits);

    if (mem_peer_up && !peer_up_request)
      peer_down_cycle = cycle;
    mem_peer_up = peer_up_request;
    drive_up = checks_on && mem_up === 1'b1 && peer_up_request;
    if (!drive_up) begin
      if (link)
        drop_link();
      link = 0;
    end else begin
      if (!link)
        start_epoch();
      send_fill();
      send_ack();
      return_credits();
      if (trace && (mem_fill_valid || mem_ack_valid))
        $display("cycle %0d memory: fill %b id %0d beat %b error %b | ack %b id %0d", cycle, mem_fill_valid, mem_fill_id,
                 mem_fill_beat, mem_fill_error, mem_ack_valid, mem_ack_id);
    end
  end

endmodule
