// Self-checking testbench of the cache slice
`timescale 1ns/1ps
module slc_tb;
  import slc_tb_pkg::*;

  // Clocks and resets
  real core_period_ns = 1.0;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic jtag_tck = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic jtag_trst_n = 0;

  // Mesh port
  logic         mesh_req_valid = 0;
  logic         mesh_req_opcode = 0;
  logic [45:0]  mesh_req_addr = 0;
  logic [3:0]   mesh_req_class = 0;
  logic [7:0]   mesh_req_txid = 0;
  logic         mesh_req_beat = 0;
  logic [255:0] mesh_req_data = 0;
  logic         mesh_req_credit;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_opcode;
  logic [7:0]   mesh_rsp_txid;
  logic         mesh_rsp_beat;
  logic         mesh_rsp_error;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_credit = 0;
  logic         mesh_up;
  logic         mesh_peer_up = 1;

  // Memory port
  logic         mem_rd_valid;
  logic [45:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_rd_credit;
  logic         mem_wr_valid;
  logic [45:0]  mem_wr_addr;
  logic [4:0]   mem_wr_id;
  logic         mem_wr_beat;
  logic         mem_wr_poison;
  logic [255:0] mem_wr_data;
  logic         mem_wr_credit;
  logic         mem_fill_valid;
  logic [4:0]   mem_fill_id;
  logic         mem_fill_beat;
  logic         mem_fill_error;
  logic [255:0] mem_fill_data;
  logic         mem_fill_credit;
  logic         mem_ack_valid;
  logic [4:0]   mem_ack_id;
  logic         mem_ack_credit;
  logic         mem_up;
  logic         mem_peer_up;

  // AHB-Lite
  logic         ahb_hsel = 0;
  logic [31:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = 0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         hready_hold = 0;

  // TAP and scan
  logic         jtag_tms = 1;
  logic         jtag_tdi = 0;
  logic         jtag_tdo;
  logic         scan_en = 0;
  logic [28:0]  scan_in = 0;
  logic [28:0]  scan_out;
  logic         scan_clk;

  // A single slave drives the bus's ready
  assign ahb_hready = hready_hold ? 1'b0 : ahb_hreadyout;

  slc_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .jtag_tck        (jtag_tck),
    .jtag_trst_n     (jtag_trst_n),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_opcode (mesh_req_opcode),
    .mesh_req_addr   (mesh_req_addr),
    .mesh_req_class  (mesh_req_class),
    .mesh_req_txid   (mesh_req_txid),
    .mesh_req_beat   (mesh_req_beat),
    .mesh_req_data   (mesh_req_data),
    .mesh_req_credit (mesh_req_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_opcode (mesh_rsp_opcode),
    .mesh_rsp_txid   (mesh_rsp_txid),
    .mesh_rsp_beat   (mesh_rsp_beat),
    .mesh_rsp_error  (mesh_rsp_error),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .mesh_up         (mesh_up),
    .mesh_peer_up    (mesh_peer_up),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_id       (mem_rd_id),
    .mem_rd_credit   (mem_rd_credit),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_id       (mem_wr_id),
    .mem_wr_beat     (mem_wr_beat),
    .mem_wr_poison   (mem_wr_poison),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_credit   (mem_wr_credit),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_beat   (mem_fill_beat),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .mem_ack_valid   (mem_ack_valid),
    .mem_ack_id      (mem_ack_id),
    .mem_ack_credit  (mem_ack_credit),
    .mem_up          (mem_up),
    .mem_peer_up     (mem_peer_up),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_clk        (scan_clk)
  );

  slc_tb_memory memory (
    .clk             (core_clk),
    .mem_up          (mem_up),
    .mem_peer_up     (mem_peer_up),
    .mem_rd_valid    (mem_rd_valid),
    .mem_rd_addr     (mem_rd_addr),
    .mem_rd_id       (mem_rd_id),
    .mem_rd_credit   (mem_rd_credit),
    .mem_wr_valid    (mem_wr_valid),
    .mem_wr_addr     (mem_wr_addr),
    .mem_wr_id       (mem_wr_id),
    .mem_wr_beat     (mem_wr_beat),
    .mem_wr_poison   (mem_wr_poison),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_credit   (mem_wr_credit),
    .mem_fill_valid  (mem_fill_valid),
    .mem_fill_id     (mem_fill_id),
    .mem_fill_beat   (mem_fill_beat),
    .mem_fill_error  (mem_fill_error),
    .mem_fill_data   (mem_fill_data),
    .mem_fill_credit (mem_fill_credit),
    .mem_ack_valid   (mem_ack_valid),
    .mem_ack_id      (mem_ack_id),
    .mem_ack_credit  (mem_ack_credit)
  );

  bit trace = 0;
  initial trace = $test$plusargs("trace");

  // Loop bounds sit in variables so that the simulator does not unroll the model's loops
  int bank_count = 4;
  int set_count = 64;
  int way_count = 16;
  int class_count = 16;
  int txid_count = 256;

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    #(0.25 * core_period_ns);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.37;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // TCK can be slowed, or stopped low after its next falling edge
  real tck_half_ns = 10.0;
  bit  tck_stopped = 0;

  initial begin
    #3.3;
    forever begin
      #(tck_half_ns);
      if (jtag_tck || !tck_stopped)
        jtag_tck = ~jtag_tck;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // Mesh stop: requests with credits, responses checked against the model
  //--------------------------------------------------------------------------

  typedef struct {
    int              op;
    line_addr_t      addr;
    logic [3:0]      cls;
    logic [7:0]      txid;
    logic [31:0]     seed;
    bit              fill_error;
    bit              pair;
    bit              exp_hit;
    bit              exp_error;
    bit              check_data;
    bit              error_either;
    logic [31:0]     exp_seed;
    longint unsigned sent_cycle;
    bit              counted;
  } request_t;

  // Knobs
  int  rsp_buffers = 15;
  int  rsp_delay_max = 0;
  bit  rsp_hold = 0;
  int  issue_gap_max = 0;
  int  write_gap_min = 0;
  int  write_gap_max = 0;
  int  queue_limit = 4;
  int  max_in_flight = 64;
  bit  mesh_peer_request = 1;
  bit  fuzzy_ok = 0;
  bit  pair_ok = 0;

  // Requests
  request_t send_queue [$];
  request_t outstanding [256];
  bit       txid_busy [256];
  bit       txid_stale [256];
  request_t stale_requests [$];
  int       outstanding_count = 0;
  bit       answers_timed = 0;
  longint unsigned answered_at [line_addr_t];
  int       active_count [4][64];
  line_addr_t active_line [4][64];

  // Link and credits
  bit  mesh_link = 0;
  int  req_credits = 0;
  int  rsp_credits_out = 0;
  int  rsp_owed = 0;
  longint unsigned rsp_return_at [$];
  longint unsigned mesh_peer_down_cycle = 0;
  int  credits_in_epoch = 0;
  int  mesh_epochs = 0;
  bit  beat1_due = 0;
  int  beat1_gap = 0;
  int  issue_gap_left = 0;

  // Response assembly
  bit         rsp_in_line = 0;
  logic [7:0] rsp_line_txid = 0;
  beat_t      rsp_beat0 = 0;
  logic       rsp_error0 = 0;

  // Statistics
  int unsigned reads_done = 0;
  int unsigned writes_done = 0;
  int unsigned hits_done = 0;
  int unsigned errors_seen = 0;
  int unsigned requests_sent = 0;
  int  latency_last = 0;
  line_t last_read_line = 0;
  logic  last_read_error = 0;

  initial begin
    for (int i = 0; i < txid_count; i++) begin
      txid_busy[i] = 0;
      txid_stale[i] = 0;
    end
    for (int b = 0; b < bank_count; b++)
      for (int s = 0; s < set_count; s++) begin
        active_count[b][s] = 0;
        active_line[b][s] = 0;
      end
  end

  function automatic int draw(input int low, input int high);
    if (high <= low)
      return low;
    return int'($urandom_range(high, low));
  endfunction

  function automatic void release_request(input request_t r);
    int b = bank_of(r.addr);
    int s = set_of(r.addr);
    if (r.counted && active_count[b][s] > 0)
      active_count[b][s]--;
  endfunction

  // After the cache is lost only queued requests are still to come
  function automatic void recount_active();
    for (int b = 0; b < bank_count; b++)
      for (int s = 0; s < set_count; s++)
        active_count[b][s] = 0;
    foreach (stale_requests[i])
      stale_requests[i].counted = 0;
    foreach (send_queue[i])
      active_count[bank_of(send_queue[i].addr)][set_of(send_queue[i].addr)]++;
  endfunction

  function automatic void mesh_epoch_start();
    mesh_link = 1;
    req_credits = 0;
    rsp_credits_out = 0;
    rsp_owed = rsp_buffers;
    rsp_return_at.delete();
    rsp_in_line = 0;
    credits_in_epoch = 0;
    mesh_epochs++;
  endfunction

  // Whole requests are carried out, but their responses never come
  function automatic void mesh_link_drop();
    mesh_link = 0;
    req_credits = 0;
    rsp_credits_out = 0;
    rsp_in_line = 0;
    if (beat1_due) begin
      request_t r = send_queue.pop_front();
      release_request(r);
      txid_busy[r.txid] = 0;
      beat1_due = 0;
    end
    for (int i = 0; i < txid_count; i++)
      if (txid_busy[i]) begin
        txid_busy[i] = 0;
        txid_stale[i] = 1;
        stale_requests.push_back(outstanding[i]);
      end
    outstanding_count = 0;
  endfunction

  // The first credit of an epoch comes only after every older request finished
  function automatic void take_request_credit();
    if (credits_in_epoch == 0) begin
      while (stale_requests.size() > 0) begin
        request_t r = stale_requests.pop_front();
        release_request(r);
        txid_stale[r.txid] = 0;
      end
    end
    credits_in_epoch++;
    req_credits++;
    if (req_credits > 8)
      fail($sformatf("mesh stop holds %0d request credits, more than the slice's 8 buffers", req_credits));
  endfunction

  function automatic bit response_owner(input logic [7:0] txid, input int op);
    if (txid_stale[txid]) begin
      fail($sformatf("response to txid %h, a request accepted before the mesh link went down", txid));
      return 0;
    end
    if (!txid_busy[txid]) begin
      fail($sformatf("response to txid %h, which has no request", txid));
      return 0;
    end
    if (outstanding[txid].op != op) begin
      fail($sformatf("response opcode %0d to txid %h, a request of opcode %0d", op, txid, outstanding[txid].op));
      return 0;
    end
    return 1;
  endfunction

  function automatic void finish_request(input logic [7:0] txid);
    request_t r = outstanding[txid];
    txid_busy[txid] = 0;
    outstanding_count--;
    release_request(r);
    if (answers_timed)
      answered_at[r.addr] = cycle;
    if (r.op == 1)
      writes_done++;
    else
      reads_done++;
    if (r.exp_hit)
      hits_done++;
  endfunction

  function automatic int first_word(input line_t difference);
    for (int w = 0; w < 8; w++)
      if (difference[64*w +: 64] != 0)
        return w;
    return -1;
  endfunction

  function automatic void check_read(input logic [7:0] txid, input line_t line, input logic error0, input logic error1);
    request_t r = outstanding[txid];
    if (error0 !== error1)
      fail($sformatf("read of line %h (txid %h): error %b on beat 0 and %b on beat 1", r.addr, txid, error0, error1));
    if (error0 !== r.exp_error && !r.error_either)
      fail($sformatf("read of line %h (txid %h): error %b, expected %b", r.addr, txid, error0, r.exp_error));
    if (error0 === 1'b1)
      errors_seen++;
    last_read_line = line;
    last_read_error = error0;
    if (r.check_data && error0 !== 1'b1 && line !== line_of_seed(r.exp_seed))
      fail($sformatf("read of line %h (txid %h): data differs from the line of seed %h in %0d bits, first in word %0d",
                     r.addr, txid, r.exp_seed, $countones(line ^ line_of_seed(r.exp_seed)), first_word(line ^ line_of_seed(r.exp_seed))));
  endfunction

  function automatic void take_response();
    logic [7:0] txid = mesh_rsp_txid;
    if (rsp_credits_out <= 0)
      fail("response flit without a credit");
    else
      rsp_credits_out--;
    rsp_return_at.push_back(cycle + longint'(draw(0, rsp_delay_max)));
    if (mesh_rsp_opcode === 1'b0) begin
      if (mesh_rsp_beat === 1'b0) begin
        if (rsp_in_line)
          fail($sformatf("read data beat 0 of txid %h before beat 1 of txid %h", txid, rsp_line_txid));
        rsp_in_line = 0;
        if (response_owner(txid, 0)) begin
          rsp_in_line = 1;
          rsp_line_txid = txid;
          rsp_beat0 = mesh_rsp_data;
          rsp_error0 = mesh_rsp_error;
          latency_last = int'(cycle + 1 - outstanding[txid].sent_cycle);
        end
      end else begin
        if (!rsp_in_line)
          fail($sformatf("read data beat 1 of txid %h without its beat 0", txid));
        else if (txid !== rsp_line_txid)
          fail($sformatf("read data beat 1 of txid %h after beat 0 of txid %h", txid, rsp_line_txid));
        else begin
          check_read(txid, {mesh_rsp_data, rsp_beat0}, rsp_error0, mesh_rsp_error);
          finish_request(txid);
        end
        rsp_in_line = 0;
      end
    end else begin
      if (rsp_in_line)
        fail($sformatf("completion of txid %h between the beats of read txid %h", txid, rsp_line_txid));
      rsp_in_line = 0;
      if (mesh_rsp_beat !== 1'b0 || mesh_rsp_data !== '0 || mesh_rsp_error !== 1'b0)
        fail($sformatf("completion of txid %h with beat %b, error %b or nonzero data", txid, mesh_rsp_beat, mesh_rsp_error));
      if (response_owner(txid, 1))
        finish_request(txid);
    end
  endfunction

  function automatic void return_response_credit();
    while (rsp_return_at.size() > 0 && rsp_return_at[0] <= cycle) begin
      void'(rsp_return_at.pop_front());
      rsp_owed++;
    end
    if (!rsp_hold && rsp_owed > 0) begin
      mesh_rsp_credit = 1;
      rsp_owed--;
      rsp_credits_out++;
    end
  endfunction

  function automatic void drive_flit(input request_t r, input bit beat);
    line_t line = line_of_seed(r.seed);
    mesh_req_valid = 1;
    mesh_req_opcode = r.op == 1;
    mesh_req_addr = r.addr;
    mesh_req_class = r.cls;
    mesh_req_txid = r.txid;
    mesh_req_beat = beat;
    if (r.op == 1)
      mesh_req_data = line[256*beat +: 256];
    else
      mesh_req_data = {8{$urandom}};
    req_credits--;
  endfunction

  function automatic void accept_request(input request_t r);
    r.sent_cycle = cycle + 1;
    model_apply(r);
    txid_busy[r.txid] = 1;
    outstanding[r.txid] = r;
    outstanding_count++;
    requests_sent++;
  endfunction

  function automatic void send_request_flit();
    request_t r;
    if (beat1_due) begin
      if (beat1_gap > 0) begin
        beat1_gap--;
        return;
      end
      if (req_credits <= 0)
        return;
      r = send_queue.pop_front();
      drive_flit(r, 1);
      beat1_due = 0;
      accept_request(r);
      issue_gap_left = draw(0, issue_gap_max);
      return;
    end
    if (issue_gap_left > 0) begin
      issue_gap_left--;
      return;
    end
    if (send_queue.size() == 0 || req_credits <= 0)
      return;
    r = send_queue[0];
    drive_flit(r, 0);
    if (r.op == 1) begin
      beat1_due = 1;
      beat1_gap = draw(write_gap_min, write_gap_max);
    end else begin
      void'(send_queue.pop_front());
      accept_request(r);
      issue_gap_left = draw(0, issue_gap_max);
    end
  endfunction

  // One cycle, at the falling edge: sample the slice, then drive
  always @(negedge core_clk) begin
    bit seen_up;
    bit drive_up;
    bit peer_lag;
    mesh_req_valid = 0;
    mesh_rsp_credit = 0;

    seen_up = mesh_up === 1'b1 && mesh_peer_up === 1'b1;
    // Flits already launched when a link end falls are dropped without complaint
    peer_lag = (mesh_peer_up === 1'b0 && cycle <= mesh_peer_down_cycle + 3) || cycle <= core_reset_cycle + 2;
    if (checks_on) begin
      if (seen_up) begin
        if (!mesh_link)
          mesh_epoch_start();
        if (mesh_req_credit === 1'b1)
          take_request_credit();
        if (mesh_rsp_valid === 1'b1)
          take_response();
      end else begin
        if (mesh_link)
          mesh_link_drop();
        if (!peer_lag) begin
          if (mesh_req_credit === 1'b1)
            fail("request credit while the mesh link is down");
          if (mesh_rsp_valid === 1'b1)
            fail("response flit while the mesh link is down");
        end
      end
    end

    if (mesh_peer_up && !mesh_peer_request)
      mesh_peer_down_cycle = cycle;
    mesh_peer_up = mesh_peer_request;
    drive_up = checks_on && mesh_up === 1'b1 && mesh_peer_request;
    if (!drive_up) begin
      if (mesh_link)
        mesh_link_drop();
    end else begin
      if (!mesh_link)
        mesh_epoch_start();
      return_response_credit();
      send_request_flit();
    end

    if (checks_on)
      check_memory_logs();
    if (trace)
      $display("cycle %0d mesh: up %b peer %b credit %b | req %b op %b txid %h beat %b addr %h | rsp %b op %b txid %h beat %b err %b | credits %0d %0d",
               cycle, mesh_up, mesh_peer_up, mesh_req_credit, mesh_req_valid, mesh_req_opcode, mesh_req_txid, mesh_req_beat, mesh_req_addr,
               mesh_rsp_valid, mesh_rsp_opcode, mesh_rsp_txid, mesh_rsp_beat, mesh_rsp_error, req_credits, rsp_credits_out);
  end

  // A transaction ID with no request queued or in flight
  function automatic int free_txid();
    int start = int'($urandom_range(255, 0));
    for (int i = 0; i < txid_count; i++) begin
      int t = (start + i) % 256;
      if (!txid_busy[t] && !txid_stale[t] && !txid_queued(t))
        return t;
    end
    return -1;
  endfunction

  function automatic bit txid_queued(input int t);
    foreach (send_queue[i])
      if (send_queue[i].txid == 8'(t))
        return 1;
    return 0;
  endfunction

  // Requests wait here for their set, for room and for a transaction ID
  request_t issue_slot;
  int       issue_txid = -1;
  int       issues_requested = 0;
  int       issues_taken = 0;

  task automatic issue(input int op, input line_addr_t addr, input int cls, input logic [31:0] seed,
                       input bit fill_error = 0, input int txid = -1);
    issue_slot.op = op;
    issue_slot.addr = addr;
    issue_slot.cls = 4'(cls);
    issue_slot.seed = seed;
    issue_slot.fill_error = fill_error;
    issue_txid = txid;
    issues_requested++;
    wait (issues_taken == issues_requested);
  endtask

  initial forever begin
    request_t r;
    int b;
    int s;
    int t;
    wait (issues_taken != issues_requested);
    r = issue_slot;
    b = bank_of(r.addr);
    s = set_of(r.addr);
    while (!fuzzy_ok && !pair_ok && active_count[b][s] > 0 && active_line[b][s] != r.addr)
      @(negedge core_clk);
    while (send_queue.size() >= queue_limit || outstanding_count + send_queue.size() >= max_in_flight)
      @(negedge core_clk);
    t = issue_txid;
    if (t >= 0) begin
      while (txid_busy[t] || txid_stale[t] || txid_queued(t))
        @(negedge core_clk);
    end else begin
      t = free_txid();
      while (t < 0) begin
        @(negedge core_clk);
        t = free_txid();
      end
    end
    // A pair whose outcome is the same in either order leaves the set exact
    r.pair = pair_ok && active_count[b][s] > 0 && active_line[b][s] != r.addr;
    if (active_count[b][s] > 0 && active_line[b][s] != r.addr && !r.pair)
      make_fuzzy(b, s);
    active_count[b][s]++;
    active_line[b][s] = r.addr;
    r.txid = 8'(t);
    r.exp_hit = 0;
    r.exp_error = 0;
    r.check_data = 0;
    r.error_either = 0;
    r.exp_seed = 0;
    r.sent_cycle = 0;
    r.counted = 1;
    send_queue.push_back(r);
    issues_taken = issues_requested;
  end

  task automatic read_line(input line_addr_t addr, input int cls);
    issue(0, addr, cls, 0);
  endtask

  task automatic write_line(input line_addr_t addr, input int cls, input logic [31:0] seed);
    issue(1, addr, cls, seed);
  endtask

  function automatic bit mesh_idle();
    return send_queue.size() == 0 && !beat1_due && outstanding_count == 0;
  endfunction

  // Every request answered
  task automatic wait_responses(input int limit = 200000);
    longint unsigned start = cycle;
    while (!mesh_idle()) begin
      @(negedge core_clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%0d requests still unanswered after %0d cycles", outstanding_count + send_queue.size(), limit));
        finish_run();
      end
    end
  endtask


  //--------------------------------------------------------------------------
  // Cache model: ways, pseudo-LRU, occupancy, shadow data and memory traffic
  //--------------------------------------------------------------------------

  // Way states
  localparam int INVALID = 0;
  localparam int CLEAN = 1;
  localparam int DIRTY = 2;

  typedef struct {
    line_addr_t  addr;
    logic [31:0] seed;
    logic [1:0]  poison;
  } writeback_t;

  int          way_state [4][64][16];
  logic [37:0] way_tag [4][64][16];
  logic [3:0]  way_class [4][64][16];
  logic [1:0]  way_bad [4][64][16];
  logic [14:0] set_plru [4][64];
  bit          set_fuzzy [4][64];
  int          fuzzy_lines [4][64];
  bit          fuzzy_member [line_addr_t];
  bit          fuzzy_poisoned [line_addr_t];
  int          count_model [16];
  int          target_model [16];
  bit          counts_exact = 1;
  bit          totals_exact = 1;
  logic [3:0]  error_expected = 0;
  logic [3:0]  error_allowed = 0;

  logic [31:0] shadow [line_addr_t];
  bit          seed_history [logic [77:0]];
  int          expected_reads [line_addr_t];
  writeback_t  expected_writebacks [$];
  int          reissue_reads [line_addr_t];
  int          reissue_writes [line_addr_t];
  int          late_reads [line_addr_t];
  line_t       last_writeback [line_addr_t];
  int          read_log_seen = 0;
  int          write_log_seen = 0;
  int unsigned model_misses = 0;
  int unsigned model_hits = 0;
  int unsigned model_clean_victims = 0;

  function automatic void model_reset();
    for (int b = 0; b < bank_count; b++)
      for (int s = 0; s < set_count; s++) begin
        for (int w = 0; w < way_count; w++) begin
          way_state[b][s][w] = INVALID;
          way_tag[b][s][w] = 0;
          way_class[b][s][w] = 0;
          way_bad[b][s][w] = 0;
        end
        set_plru[b][s] = 0;
        set_fuzzy[b][s] = 0;
        fuzzy_lines[b][s] = 0;
      end
    fuzzy_member.delete();
    fuzzy_poisoned.delete();
    for (int c = 0; c < class_count; c++) begin
      count_model[c] = 0;
      target_model[c] = 4096;
    end
    counts_exact = 1;
    totals_exact = 1;
    error_expected = 0;
    error_allowed = 0;
    shadow.delete();
    expected_reads.delete();
    expected_writebacks.delete();
    reissue_reads.delete();
    reissue_writes.delete();
    late_reads.delete();
  endfunction

  initial model_reset();

  function automatic logic [31:0] shadow_seed(input line_addr_t addr);
    if (shadow.exists(addr))
      return shadow[addr];
    return seed_of_line(memory.line_at(addr));
  endfunction

  function automatic void note_seed(input line_addr_t addr, input logic [31:0] seed);
    seed_history[{addr, seed}] = 1;
  endfunction

  function automatic bit over_target(input int cls);
    return count_model[cls] > target_model[cls];
  endfunction

  function automatic logic [15:0] over_flags();
    logic [15:0] flags;
    for (int c = 0; c < class_count; c++)
      flags[c] = over_target(c);
    return flags;
  endfunction

  function automatic int choose_victim(input int b, input int s, input logic [15:0] pending = 0);
    logic [15:0] over = 0;
    for (int w = 0; w < way_count; w++)
      if (way_state[b][s][w] == INVALID)
        return w;
    for (int w = 0; w < way_count; w++)
      over[w] = over_target(int'(way_class[b][s][w])) && !pending[w];
    if (over == 0)
      over = ~pending;
    return plru_pick(set_plru[b][s], over);
  endfunction

  // Ways of the set that read misses in flight have taken
  function automatic logic [15:0] pending_ways(input int b, input int s);
    logic [15:0] ways = 0;
    for (int t = 0; t < txid_count; t++)
      if (txid_busy[t] && outstanding[t].op == 0 && !outstanding[t].exp_hit
          && bank_of(outstanding[t].addr) == b && set_of(outstanding[t].addr) == s && find_way(outstanding[t].addr) >= 0)
        ways[find_way(outstanding[t].addr)] = 1;
    return ways;
  endfunction

  function automatic int find_way(input line_addr_t addr);
    int b = bank_of(addr);
    int s = set_of(addr);
    for (int w = 0; w < way_count; w++)
      if (way_state[b][s][w] != INVALID && way_tag[b][s][w] == tag_of(addr))
        return w;
    return -1;
  endfunction

  function automatic int valid_ways(input int b, input int s);
    int n = 0;
    if (set_fuzzy[b][s])
      return fuzzy_lines[b][s] > 16 ? 16 : fuzzy_lines[b][s];
    for (int w = 0; w < way_count; w++)
      if (way_state[b][s][w] != INVALID)
        n++;
    return n;
  endfunction

  // Two lines of one set in flight: their order is free, so only totals stay exact
  function automatic void make_fuzzy(input int b, input int s);
    if (set_fuzzy[b][s])
      return;
    set_fuzzy[b][s] = 1;
    counts_exact = 0;
    fuzzy_lines[b][s] = 0;
    for (int w = 0; w < way_count; w++)
      if (way_state[b][s][w] != INVALID) begin
        fuzzy_member[line_address(b, s, way_tag[b][s][w])] = 1;
        fuzzy_lines[b][s]++;
        if (way_bad[b][s][w] != 0)
          fuzzy_poisoned[line_address(b, s, way_tag[b][s][w])] = 1;
      end
  endfunction

  function automatic void expect_writeback(input line_addr_t addr, input logic [31:0] seed, input logic [1:0] poison);
    writeback_t wb;
    wb.addr = addr;
    wb.seed = seed;
    wb.poison = poison;
    expected_writebacks.push_back(wb);
  endfunction

  function automatic void model_apply(inout request_t r);
    int b = bank_of(r.addr);
    int s = set_of(r.addr);
    logic [37:0] tag = tag_of(r.addr);
    int w;
    if (r.op == 1)
      note_seed(r.addr, r.seed);
    if (set_fuzzy[b][s]) begin
      if (!fuzzy_member.exists(r.addr)) begin
        fuzzy_member[r.addr] = 1;
        fuzzy_lines[b][s]++;
      end
      // A poisoned line may have been evicted and fetched again clean
      r.exp_hit = 0;
      r.exp_error = 0;
      if (r.op == 1) begin
        shadow[r.addr] = r.seed;
        fuzzy_poisoned.delete(r.addr);
      end else begin
        r.exp_seed = shadow_seed(r.addr);
        r.error_either = fuzzy_poisoned.exists(r.addr);
      end
      r.check_data = 1;
      if (r.fill_error)
        memory.fill_error_once[r.addr] = 1;
      return;
    end

    w = find_way(r.addr);
    if (w >= 0) begin
      r.exp_hit = 1;
      model_hits++;
      if (r.op == 1) begin
        way_state[b][s][w] = DIRTY;
        way_bad[b][s][w] = 0;
        shadow[r.addr] = r.seed;
      end else begin
        r.exp_error = way_bad[b][s][w] != 0;
        r.exp_seed = shadow_seed(r.addr);
      end
      if (way_class[b][s][w] != r.cls) begin
        count_model[way_class[b][s][w]]--;
        count_model[r.cls]++;
        way_class[b][s][w] = r.cls;
      end
    end else begin
      r.exp_hit = 0;
      model_misses++;
      w = choose_victim(b, s, r.pair ? pending_ways(b, s) : 16'h0);
      if (way_state[b][s][w] != INVALID) begin
        line_addr_t victim = line_address(b, s, way_tag[b][s][w]);
        count_model[way_class[b][s][w]]--;
        if (way_state[b][s][w] == DIRTY)
          expect_writeback(victim, shadow_seed(victim), way_bad[b][s][w]);
        else
          model_clean_victims++;
      end
      count_model[r.cls]++;
      way_tag[b][s][w] = tag;
      way_class[b][s][w] = r.cls;
      if (r.op == 1) begin
        way_state[b][s][w] = DIRTY;
        way_bad[b][s][w] = 0;
        shadow[r.addr] = r.seed;
      end else begin
        logic [1:0] bad = memory.poison_at(r.addr);
        if (r.fill_error) begin
          bad[0] = 1;
          memory.fill_error_once[r.addr] = 1;
        end
        if (expected_reads.exists(r.addr))
          expected_reads[r.addr]++;
        else
          expected_reads[r.addr] = 1;
        way_state[b][s][w] = CLEAN;
        way_bad[b][s][w] = bad;
        r.exp_error = bad != 0;
        r.exp_seed = shadow_seed(r.addr);
        if (bad != 0)
          error_expected[3] = 1;
      end
    end
    set_plru[b][s] = plru_touch(set_plru[b][s], w);
    r.check_data = !r.exp_error;
  endfunction

  // Read and writeback stream seen by memory, against the model
  function automatic void check_memory_read(input line_addr_t addr);
    int b = bank_of(addr);
    int s = set_of(addr);
    foreach (expected_writebacks[i])
      if (expected_writebacks[i].addr == addr)
        fail($sformatf("memory read of line %h before its writeback", addr));
    if (reissue_reads.exists(addr) && reissue_reads[addr] > 0) begin
      reissue_reads[addr]--;
      return;
    end
    if (expected_reads.exists(addr) && expected_reads[addr] > 0) begin
      expected_reads[addr]--;
      return;
    end
    if (late_reads.exists(addr) && late_reads[addr] > 0) begin
      late_reads[addr]--;
      return;
    end
    if (!set_fuzzy[b][s])
      fail($sformatf("memory read of line %h, which the model holds or never missed", addr));
  endfunction

  function automatic void check_memory_write(input line_addr_t addr, input line_t line, input logic [1:0] poison);
    int b = bank_of(addr);
    int s = set_of(addr);
    int match = -1;
    foreach (expected_writebacks[i])
      if (match < 0 && expected_writebacks[i].addr == addr)
        match = i;
    if (match >= 0 && !set_fuzzy[b][s]) begin
      writeback_t wb = expected_writebacks[match];
      line_t want = line_of_seed(wb.seed);
      expected_writebacks.delete(match);
      if (wb.poison == 2'b11) begin
        if (poison !== 2'b01 && poison !== 2'b10)
          fail($sformatf("writeback of line %h with poison %b, expected it on the one beat with the bad word", addr, poison));
      end else if (poison !== wb.poison) begin
        fail($sformatf("writeback of line %h with poison %b, expected %b", addr, poison, wb.poison));
      end
      for (int beat = 0; beat < 2; beat++)
        if (poison[beat] !== 1'b1 && line[256*beat +: 256] !== want[256*beat +: 256])
          fail($sformatf("writeback of line %h: beat %0d differs from the line of seed %h", addr, beat, wb.seed));
      last_writeback[addr] = line;
      return;
    end
    if (match >= 0)
      expected_writebacks.delete(match);
    if (reissue_writes.exists(addr) && reissue_writes[addr] > 0 &&
        last_writeback.exists(addr) && last_writeback[addr] === line) begin
      reissue_writes[addr]--;
      return;
    end
    if (set_fuzzy[b][s]) begin
      if (poison != 0 || !line_is_seeded(line) || !seed_history.exists({addr, line[31:0]}))
        fail($sformatf("writeback of line %h with data of seed %h, never written to it", addr, line[31:0]));
      last_writeback[addr] = line;
      return;
    end
    fail($sformatf("writeback of line %h, which the model never evicted dirty", addr));
  endfunction

  function automatic void check_memory_logs();
    while (memory.lost_reads.size() > 0) begin
      line_addr_t addr = memory.lost_reads.pop_front();
      if (reissue_reads.exists(addr))
        reissue_reads[addr]++;
      else
        reissue_reads[addr] = 1;
    end
    while (memory.late_reads.size() > 0) begin
      line_addr_t addr = memory.late_reads.pop_front();
      if (late_reads.exists(addr))
        late_reads[addr]++;
      else
        late_reads[addr] = 1;
    end
    while (memory.lost_writes.size() > 0) begin
      line_addr_t addr = memory.lost_writes.pop_front();
      if (reissue_writes.exists(addr))
        reissue_writes[addr]++;
      else
        reissue_writes[addr] = 1;
    end
    while (read_log_seen < memory.read_log.size()) begin
      check_memory_read(memory.read_log[read_log_seen]);
      read_log_seen++;
    end
    while (write_log_seen < memory.write_log.size()) begin
      check_memory_write(memory.write_log[write_log_seen], memory.write_data_log[write_log_seen],
                         memory.write_poison_log[write_log_seen]);
      write_log_seen++;
    end
  endfunction

  function automatic void clear_memory_logs();
    memory.clear_logs();
    read_log_seen = 0;
    write_log_seen = 0;
  endfunction

  // Nothing left for memory to see
  function automatic bit memory_settled();
    if (!memory.idle() || expected_writebacks.size() > 0)
      return 0;
    foreach (expected_reads[a])
      if (expected_reads[a] > 0)
        return 0;
    foreach (reissue_reads[a])
      if (reissue_reads[a] > 0)
        return 0;
    foreach (reissue_writes[a])
      if (reissue_writes[a] > 0)
        return 0;
    return 1;
  endfunction

  function automatic void report_unsettled();
    foreach (expected_reads[a])
      if (expected_reads[a] > 0 && !set_fuzzy[bank_of(a)][set_of(a)])
        fail($sformatf("memory read of line %h never came", a));
    foreach (expected_writebacks[i])
      if (!set_fuzzy[bank_of(expected_writebacks[i].addr)][set_of(expected_writebacks[i].addr)])
        fail($sformatf("writeback of line %h never came", expected_writebacks[i].addr));
    foreach (reissue_reads[a])
      if (reissue_reads[a] > 0)
        fail($sformatf("read of line %h lost with the memory link was never sent again", a));
    foreach (reissue_writes[a])
      if (reissue_writes[a] > 0)
        fail($sformatf("writeback of line %h lost with the memory link was never sent again", a));
    if (!memory.idle())
      fail("memory still has reads or writebacks in flight");
  endfunction

  // Fuzzy sets leave expectations that may never come
  function automatic void forget_fuzzy_expectations();
    foreach (expected_reads[a])
      if (set_fuzzy[bank_of(a)][set_of(a)])
        expected_reads[a] = 0;
    for (int i = expected_writebacks.size() - 1; i >= 0; i--)
      if (set_fuzzy[bank_of(expected_writebacks[i].addr)][set_of(expected_writebacks[i].addr)])
        expected_writebacks.delete(i);
  endfunction

  // All requests answered and memory traffic finished
  task automatic drain(input int limit = 100000);
    longint unsigned start;
    wait_responses(limit);
    start = cycle;
    forget_fuzzy_expectations();
    while (!memory_settled()) begin
      @(negedge core_clk);
      forget_fuzzy_expectations();
      if (cycle - start > longint'(limit)) begin
        report_unsettled();
        finish_run();
      end
    end
    late_reads.delete();
    repeat (20) @(negedge core_clk);
  endtask

  // Core reset or BIST: the cache is empty and dirty lines are lost
  function automatic void model_cache_lost(input bit targets_reset);
    int targets [16];
    for (int c = 0; c < class_count; c++)
      targets[c] = target_model[c];
    model_reset();
    recount_active();
    clear_memory_logs();
    if (!targets_reset)
      for (int c = 0; c < class_count; c++)
        target_model[c] = targets[c];
  endfunction


  //--------------------------------------------------------------------------
  // AHB-Lite master
  //--------------------------------------------------------------------------

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_TARGET = 12'h100;
  localparam logic [11:0] REG_COUNT = 12'h180;
  localparam logic [11:0] REG_OVER = 12'h1C0;
  localparam logic [31:0] ID_VALUE = 32'h51C0_0100;

  logic [31:0] ahb_base = 32'h7A31_5000;
  int ahb_last_waits = 0;

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
  endtask

  // Requests to the bus process
  int          ahb_requested = 0;
  int          ahb_served = 0;
  bit          ahb_request_write = 0;
  logic [11:0] ahb_request_offset = 0;
  logic [31:0] ahb_request_wdata = 0;
  logic [2:0]  ahb_request_size = 0;
  logic [31:0] ahb_result_rdata = 0;
  bit          ahb_result_error = 0;
  bit          ahb_result_aborted = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] offset, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              output bit aborted);
    ahb_request_write = write;
    ahb_request_offset = offset;
    ahb_request_wdata = wdata;
    ahb_request_size = size;
    ahb_requested++;
    wait (ahb_served == ahb_requested);
    rdata = ahb_result_rdata;
    error = ahb_result_error;
    aborted = ahb_result_aborted;
  endtask

  always @(negedge fab_clk)
    if (trace && (ahb_hsel || ahb_hreadyout !== 1'b1 || fab_rst_n !== 1'b1))
      $display("cycle %0d ahb: rst %b sel %b trans %b addr %h write %b size %0d wdata %h | readyout %b resp %b rdata %h",
               cycle, fab_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hreadyout,
               ahb_hresp, ahb_hrdata);

  // One transfer at a time, address phase then data phase; a fabric reset abandons it
  initial forever begin
    int waits;
    bit error_first;
    bit done;
    @(negedge fab_clk);
    if (ahb_served != ahb_requested) begin
      waits = 0;
      error_first = 0;
      done = 0;
      ahb_result_rdata = 0;
      ahb_result_error = 0;
      ahb_result_aborted = 0;
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      ahb_haddr = {ahb_base[31:12], ahb_request_offset};
      ahb_hwrite = ahb_request_write;
      ahb_hsize = ahb_request_size;
      ahb_hburst = 3'($urandom_range(7, 0));
      ahb_hprot = 4'($urandom);
      while (!done && ahb_hready !== 1'b1) begin
        @(negedge fab_clk);
        waits++;
        if (fab_rst_n !== 1'b1) begin
          ahb_result_aborted = 1;
          done = 1;
        end else if (waits > 200) begin
          fail("AHB bus never ready for an address phase");
          done = 1;
        end
      end
      if (!done)
        @(negedge fab_clk);
      ahb_idle();
      ahb_hwdata = ahb_request_wdata;
      waits = 0;
      while (!done) begin
        if (fab_rst_n !== 1'b1) begin
          ahb_result_aborted = 1;
          done = 1;
        end else if (ahb_hreadyout === 1'b1) begin
          ahb_result_rdata = ahb_hrdata;
          ahb_result_error = ahb_hresp === 1'b1;
          if (ahb_result_error && !error_first)
            fail($sformatf("AHB ERROR at offset %h without its first cycle", ahb_request_offset));
          if (!ahb_result_error && error_first)
            fail($sformatf("AHB ERROR at offset %h ends with OKAY", ahb_request_offset));
          ahb_last_waits = waits;
          done = 1;
        end else begin
          error_first = ahb_hresp === 1'b1;
          waits++;
          if (waits > 100) begin
            fail($sformatf("AHB transfer at offset %h never ends", ahb_request_offset));
            done = 1;
          end else begin
            @(negedge fab_clk);
          end
        end
      end
      ahb_served = ahb_requested;
    end
  end

  task automatic ahb_read(input logic [11:0] offset, output logic [31:0] value);
    bit error;
    bit aborted;
    ahb_transfer(0, offset, 0, 3'd2, value, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB read of offset %h ended with %s", offset, aborted ? "a fabric reset" : "ERROR"));
  endtask

  task automatic ahb_write(input logic [11:0] offset, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1, offset, value, 3'd2, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB write of offset %h ended with %s", offset, aborted ? "a fabric reset" : "ERROR"));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] offset, input logic [2:0] size, input string why);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(write, offset, 32'hFFFF_FFFF, size, unused, error, aborted);
    if (!error)
      fail($sformatf("AHB %s of offset %h size %0d (%s) ended with OKAY", write ? "write" : "read", offset, size, why));
  endtask

  task automatic set_target(input int cls, input int value);
    ahb_write(REG_TARGET + 12'(4 * cls), 32'(value));
    target_model[cls] = value & 32'h1FFF;
    repeat (20) @(negedge core_clk);
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] want, input string name);
    logic [31:0] value;
    ahb_read(offset, value);
    if (value !== want)
      fail($sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  // COUNT and OVER against the model, exactly or as totals
  task automatic check_counts(input string where);
    logic [31:0] value;
    int total = 0;
    int model_total = 0;
    for (int c = 0; c < class_count; c++) begin
      ahb_read(REG_COUNT + 12'(4 * c), value);
      total += int'(value);
      if (counts_exact && value !== 32'(count_model[c]))
        fail($sformatf("%s: COUNT[%0d] reads %0d, model holds %0d", where, c, value, count_model[c]));
    end
    if (counts_exact) begin
      ahb_read(REG_OVER, value);
      if (value !== {16'h0, over_flags()})
        fail($sformatf("%s: OVER reads %h, model gives %h", where, value, over_flags()));
    end
    for (int b = 0; b < bank_count; b++)
      for (int s = 0; s < set_count; s++)
        model_total += valid_ways(b, s);
    if (totals_exact && total != model_total)
      fail($sformatf("%s: COUNT registers add up to %0d lines, the model holds %0d", where, total, model_total));
  endtask

  task automatic check_error_register(input string where);
    logic [31:0] value;
    ahb_read(REG_ERROR, value);
    if ((value[3:0] & ~(error_expected | error_allowed)) != 0 || (value[3:0] & error_expected) != error_expected || value[31:4] != 0)
      fail($sformatf("%s: ERROR reads %h, expected %h (bits %h free)", where, value, error_expected, error_allowed));
  endtask

  task automatic clear_error_register();
    ahb_write(REG_ERROR, 32'hF);
    error_expected = 0;
    error_allowed = 0;
  endtask

  //--------------------------------------------------------------------------
  // TAP master
  //--------------------------------------------------------------------------

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1051_C001;

  int tap_state = TAP_RESET;
  bit tap_checks = 0;
  bit test_mode_set = 0;
  bit bist_mode_set = 0;
  longint unsigned test_mode_cleared_cycle = 0;

  function automatic int tap_next(input int state, input bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Requests to the TAP process: a reset by TRST, or a sequence of TMS and TDI bits
  int           tap_requested = 0;
  int           tap_served = 0;
  bit           tap_request_trst = 0;
  int           tap_request_length = 0;
  logic [127:0] tap_request_tms = 0;
  logic [127:0] tap_request_tdi = 0;
  logic [127:0] tap_result_tdo = 0;

  task automatic tap_sequence(input bit trst, input int length, input logic [127:0] tms, input logic [127:0] tdi,
                              output logic [127:0] tdo);
    tap_request_trst = trst;
    tap_request_length = length;
    tap_request_tms = tms;
    tap_request_tdi = tdi;
    tap_requested++;
    wait (tap_served == tap_requested);
    tdo = tap_result_tdo;
  endtask

  // TMS and TDI change on the falling edge; TDO is taken on the rising edge
  initial forever begin
    wait (tap_served != tap_requested);
    if (tap_request_trst) begin
      @(negedge jtag_tck);
      jtag_trst_n = 0;
      jtag_tms = 1;
      repeat (2) @(negedge jtag_tck);
      jtag_trst_n = 1;
      tap_state = TAP_RESET;
      repeat (2) @(posedge jtag_tck);
    end
    tap_result_tdo = 0;
    for (int i = 0; i < tap_request_length; i++) begin
      @(negedge jtag_tck);
      jtag_tms = tap_request_tms[i];
      jtag_tdi = tap_request_tdi[i];
      @(posedge jtag_tck);
      tap_result_tdo[i] = jtag_tdo;
      if (tap_checks && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0)
        fail($sformatf("TDO is %b outside Shift-IR and Shift-DR (state %0d)", jtag_tdo, tap_state));
      tap_state = tap_next(tap_state, tap_request_tms[i]);
    end
    tap_served = tap_requested;
  end

  task automatic tap_move(input bit tms);
    logic [127:0] unused;
    tap_sequence(0, 1, 128'(tms), 0, unused);
  endtask

  task automatic tap_trst();
    logic [127:0] unused;
    tap_sequence(1, 1, 0, 0, unused);
    tap_cleared();
  endtask

  task automatic tap_reset_by_tms();
    logic [127:0] unused;
    tap_sequence(0, 6, 128'h1F, 0, unused);
    if (tap_state != TAP_IDLE)
      fail("TAP state machine of the bench lost");
    tap_cleared();
  endtask

  function automatic void tap_cleared();
    if (test_mode_set || bist_mode_set)
      test_mode_cleared_cycle = cycle;
    test_mode_set = 0;
    bist_mode_set = 0;
  endfunction

  // From Run-Test/Idle through a scan of the instruction (4 bits) or a data register, back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [127:0] in, output logic [127:0] out);
    logic [127:0] tms = 0;
    logic [127:0] tdi = 0;
    logic [127:0] tdo;
    int head = instruction ? 4 : 3;
    tms[0] = 1;
    tms[1] = instruction;
    for (int i = 0; i < length; i++)
      tdi[head + i] = in[i];
    tms[head + length - 1] = 1;
    tms[head + length] = 1;
    tap_sequence(0, head + length + 2, tms, tdi, tdo);
    out = tdo >> head;
    if (tap_state != TAP_IDLE)
      fail("TAP state machine of the bench lost");
  endtask

  // IDCODE loaded and read with a pause inside both the instruction and the data scan
  task automatic tap_paused_scans();
    logic [127:0] tms = 0;
    logic [127:0] tdi = 0;
    logic [127:0] tdo;
    logic [31:0] idcode = 0;
    int n = 0;
    tms[n++] = 1;
    tms[n++] = 1;
    tms[n++] = 0;
    tms[n++] = 0;
    tdi[n] = IR_IDCODE[0];
    tms[n++] = 0;
    tdi[n] = IR_IDCODE[1];
    tms[n++] = 1;
    tms[n++] = 0;
    tms[n++] = 0;
    tms[n++] = 1;
    tms[n++] = 0;
    tdi[n] = IR_IDCODE[2];
    tms[n++] = 0;
    tdi[n] = IR_IDCODE[3];
    tms[n++] = 1;
    tms[n++] = 1;
    tms[n++] = 0;
    tap_sequence(0, n, tms, tdi, tdo);
    if ({tdo[11], tdo[10], tdo[5], tdo[4]} !== 4'b0101)
      fail($sformatf("instruction register captures %b in a paused scan", {tdo[11], tdo[10], tdo[5], tdo[4]}));
    tms = 0;
    n = 0;
    tms[n++] = 1;
    tms[n++] = 0;
    tms[n++] = 0;
    for (int i = 0; i < 16; i++)
      tms[n++] = i == 15;
    tms[n++] = 0;
    tms[n++] = 0;
    tms[n++] = 1;
    tms[n++] = 0;
    for (int i = 16; i < 32; i++)
      tms[n++] = i == 31;
    tms[n++] = 1;
    tms[n++] = 0;
    tap_sequence(0, n, tms, 0, tdo);
    idcode = {tdo[38:23], tdo[18:3]};
    if (idcode !== IDCODE_VALUE)
      fail($sformatf("IDCODE read with a pause in Pause-DR gives %h", idcode));

    // Capture and update with no shift: the instruction becomes the captured 0101, a bypass
    tap_sequence(0, 6, 128'b011011, 0, tdo);
    tap_sequence(0, 5, 128'b01101, 0, tdo);
    tap_dr(9, 128'h1A5, tdo);
    if (tdo[8:0] !== 9'h14A)
      fail($sformatf("instruction 0101 from a capture without shift is not a bypass: %h", tdo[8:0]));
    if (tap_state != TAP_IDLE)
      fail("TAP state machine of the bench lost");
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    if (tap_state != TAP_IDLE)
      fail("TAP instruction scan from a state other than Run-Test/Idle");
    tap_scan(1, 4, 128'(code), out);
    captured = out[3:0];
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captures %b, expected 0101", captured));
  endtask

  task automatic tap_dr(input int length, input logic [127:0] in, output logic [127:0] out);
    tap_scan(0, length, in, out);
    out &= (128'(1) << length) - 1;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
  endtask

  // TEST_CTRL: [0] test_mode, [1] bist_mode
  task automatic set_test_ctrl(input logic [1:0] value);
    logic [127:0] out;
    if (value != 0) begin
      test_mode_set = value[0];
      bist_mode_set = value[1];
    end
    tap_instruction(IR_TEST_CTRL);
    tap_dr(2, 128'(value), out);
    if (value == 0)
      tap_cleared();
  endtask

  task automatic bist_status(output logic [103:0] status);
    logic [127:0] out;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(104, 0, out);
    status = out[103:0];
  endtask

  task automatic bist_start();
    logic [127:0] out;
    tap_instruction(IR_BIST_CTRL);
    tap_dr(1, 0, out);
    tap_dr(1, 1, out);
  endtask

  // Edges that the update timing is measured from
  realtime update_dr_fall_time = 0;
  realtime update_ir_fall_time = 0;
  realtime mesh_up_fall_time = 0;

  always @(negedge jtag_tck) begin
    if (tap_state == TAP_UPDATE_DR)
      update_dr_fall_time = $realtime;
    if (tap_state == TAP_UPDATE_IR)
      update_ir_fall_time = $realtime;
  end

  always @(negedge mesh_up)
    mesh_up_fall_time = $realtime;

  //--------------------------------------------------------------------------
  // Resets, links and idle checks
  //--------------------------------------------------------------------------

  longint unsigned watchdog_cycles = 300000;

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_links_up(input string why, input int limit = 80);
    longint unsigned start = cycle;
    while (!(mesh_up === 1'b1 && mem_up === 1'b1)) begin
      @(posedge core_clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("links not up %0d cycles after %s (mesh_up %b, mem_up %b)", limit, why, mesh_up, mem_up));
        finish_run();
      end
    end
  endtask

  task automatic wait_links_down(input string why, input int limit);
    longint unsigned start = cycle;
    while (!(mesh_up === 1'b0 && mem_up === 1'b0)) begin
      @(posedge core_clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("links still up %0d cycles after %s (mesh_up %b, mem_up %b)", limit, why, mesh_up, mem_up));
        return;
      end
    end
  endtask

  // Core reset alone: asserted and released away from the clock edges
  task automatic core_reset_assert();
    #(0.31 * core_period_ns);
    core_rst_n = 0;
    core_reset_cycle = cycle;
  endtask

  task automatic core_reset_release();
    #(0.43 * core_period_ns);
    core_rst_n = 1;
    wait_links_up("the release of core reset");
  endtask

  task automatic core_reset(input int hold = 8);
    core_reset_assert();
    wait_links_down("core reset assertion", 3);
    wait_cycles(3);
    model_cache_lost(1);
    repeat (hold) @(posedge core_clk);
    core_reset_release();
  endtask

  // Idle credits: the mesh stop and memory hold every credit of the slice
  task automatic check_credits_whole(input string where);
    wait_cycles(30);
    if (req_credits != 8)
      fail($sformatf("%s: mesh stop holds %0d request credits when idle, expected 8", where, req_credits));
    if (memory.fill_credits != 4 || memory.ack_credits != 4)
      fail($sformatf("%s: memory holds %0d fill and %0d acknowledge credits when idle, expected 4 and 4",
                     where, memory.fill_credits, memory.ack_credits));
  endtask

  // Scan pins rest in functional mode
  function automatic bit functional_mode();
    return checks_on && !test_mode_set && !bist_mode_set && cycle > test_mode_cleared_cycle + 20;
  endfunction

  always @(posedge scan_clk)
    if (functional_mode())
      fail("scan_clk pulses in functional mode");

  // Outside test mode scan_out follows the chains' last registers and carries no meaning, so
  // only an unknown level is an error.
  always @(negedge core_clk)
    if (functional_mode() && $isunknown(scan_out))
      fail($sformatf("scan_out is %h in functional mode", scan_out));

  // Watchdogs
  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      report_state();
      finish_run();
    end
    if (errors >= error_limit) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  end

  function automatic void report_state();
    $display("state: %0d queued, %0d outstanding, issue %0d of %0d taken, beat 1 due %b, credits %0d request %0d response",
             send_queue.size(), outstanding_count, issues_taken, issues_requested, beat1_due, req_credits, rsp_credits_out);
    if (issues_taken != issues_requested)
      $display("state: waiting issue of line %h (set activity %0d on line %h)", issue_slot.addr,
               active_count[bank_of(issue_slot.addr)][set_of(issue_slot.addr)],
               active_line[bank_of(issue_slot.addr)][set_of(issue_slot.addr)]);
    for (int i = 0; i < txid_count; i++)
      if (txid_busy[i])
        $display("state: txid %h outstanding, op %0d line %h sent in cycle %0d", i, outstanding[i].op,
                 outstanding[i].addr, outstanding[i].sent_cycle);
    $display("state: memory idle %b, %0d writebacks expected, link %b", memory.idle(), expected_writebacks.size(), memory.link);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction


  //--------------------------------------------------------------------------
  // Traffic generation
  //--------------------------------------------------------------------------

  int pool_set [16];
  int pool_sets = 8;
  int pool_tags = 24;
  int pool_region = 1;
  logic [3:0] pool_banks = 4'hF;
  int pool_classes = 16;
  int write_percent = 40;
  int stack_percent = 25;
  int fill_error_percent = 0;
  bit traffic_stop = 0;
  bit traffic_running = 0;

  function automatic line_addr_t test_line(input int bank, input int set, input int index, input int region = 1);
    return line_address(bank, set, 38'(region) << 20 | 38'(index));
  endfunction

  function automatic int random_class();
    if ($urandom_range(2, 0) == 0)
      return int'($urandom_range(pool_classes - 1, 0));
    return int'($urandom_range(pool_classes < 4 ? pool_classes - 1 : 3, 0));
  endfunction

  function automatic void pool_random_sets(input int count);
    pool_sets = count;
    for (int i = 0; i < count; i++)
      pool_set[i] = int'($urandom_range(63, 0));
  endfunction

  function automatic line_addr_t pool_line();
    int b;
    int s;
    do
      b = int'($urandom_range(3, 0));
    while (!pool_banks[b]);
    s = (pool_set[$urandom_range(pool_sets - 1, 0)] + 7 * b) % 64;
    return test_line(b, s, int'($urandom_range(pool_tags - 1, 0)), pool_region);
  endfunction

  // Random reads and writes over the pool; in exact mode a busy set takes its own line again
  task automatic random_requests(input int count);
    for (int i = 0; i < count; i++) begin
      line_addr_t addr = pool_line();
      int b = bank_of(addr);
      int s = set_of(addr);
      int op = int'($urandom_range(99, 0)) < write_percent;
      bit fill_error = 0;
      if (active_count[b][s] > 0 && (!fuzzy_ok || int'($urandom_range(99, 0)) < stack_percent))
        addr = active_line[b][s];
      if (op == 0 && int'($urandom_range(99, 0)) < fill_error_percent)
        fill_error = 1;
      issue(op, addr, random_class(), $urandom, fill_error);
    end
  endtask

  task automatic background_traffic();
    traffic_running = 1;
    while (!traffic_stop)
      random_requests(1);
    traffic_running = 0;
  endtask

  task automatic start_traffic();
    traffic_stop = 0;
    fork
      background_traffic();
    join_none
    wait_cycles(1);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running)
      @(negedge core_clk);
  endtask

  // Memory and mesh timing
  task automatic memory_timing(input int fill_min, input int fill_max, input int ack_min, input int ack_max);
    memory.fill_latency_min = fill_min;
    memory.fill_latency_max = fill_max;
    memory.ack_latency_min = ack_min;
    memory.ack_latency_max = ack_max;
  endtask

  task automatic randomize_timing();
    memory_timing(int'($urandom_range(20, 2)), int'($urandom_range(120, 20)), int'($urandom_range(10, 1)), int'($urandom_range(80, 10)));
    memory.in_order = $urandom_range(3, 0) == 0;
    memory.free_latency_max = int'($urandom_range(6, 0));
    rsp_delay_max = int'($urandom_range(6, 0));
    issue_gap_max = int'($urandom_range(3, 0));
    write_gap_max = int'($urandom_range(2, 0));
  endtask

  // Credit counts change only while a link is down
  task automatic bounce_memory_link(input int cycles);
    memory.peer_up_request = 0;
    wait_cycles(cycles);
    memory.peer_up_request = 1;
    wait_cycles(4);
  endtask

  task automatic bounce_mesh_link(input int cycles);
    mesh_peer_request = 0;
    wait_cycles(cycles);
    mesh_peer_request = 1;
    wait_cycles(4);
  endtask

  task automatic final_checks(input string where);
    drain();
    check_counts(where);
    check_error_register(where);
    check_credits_whole(where);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Read misses to new lines of the sets 32 onward, each set one miss at a time; with hits, a hit
  // goes out whenever no such set is free
  task automatic stream_misses(input int count, input int sets, input bit hits, inout int next_set,
                               inout int next_tag [4][64]);
    for (int i = 0; i < count; i++) begin
      int found = -1;
      while (found < 0) begin
        for (int k = 0; k < 4 * sets && found < 0; k++) begin
          int candidate = (next_set + k) % (4 * sets);
          if (active_count[candidate % 4][32 + candidate / 4] == 0)
            found = candidate;
        end
        if (found >= 0 || hits)
          break;
        @(negedge core_clk);
      end
      if (found >= 0) begin
        read_line(test_line(found % 4, 32 + found / 4, next_tag[found % 4][32 + found / 4]), 8 + found % 4);
        next_tag[found % 4][32 + found / 4]++;
        next_set = found + 1;
      end else begin
        read_line(test_line(i % 4, (i / 4) % 32, 0), i % 4);
      end
    end
  endtask

  // Peak traffic: a window of pure hits, then read misses with dirty victims
  task automatic test_workload();
    int hit_lines = 32;
    int dirty_sets = 16;
    int window = 2000;
    longint unsigned start;
    int unsigned hits_start;
    int unsigned fills_start;
    int unsigned writebacks_start;
    int next_tag [4][64];
    int next_set = 0;
    watchdog_cycles = 60000;
    memory_timing(4, 10, 2, 12);
    memory.free_latency_max = 0;
    queue_limit = 16;
    max_in_flight = 128;

    // Warm lines for hits in sets 0 to 31, dirty lines in sets 32 to 47
    for (int s = 0; s < hit_lines; s++)
      for (int b = 0; b < bank_count; b++)
        read_line(test_line(b, s, 0), b);
    for (int t = 0; t < 16; t++)
      for (int s = 0; s < dirty_sets; s++)
        for (int b = 0; b < bank_count; b++)
          write_line(test_line(b, 32 + s, t), 4 + b, $urandom);
    drain();
    $display("warm: %0d lines read, %0d lines written dirty", 4 * hit_lines, 4 * 16 * dirty_sets);

    // Pure hits from all four banks
    fork
      begin
        for (int i = 0; i < 4000 && !traffic_stop; i++)
          read_line(test_line(i % 4, (i / 4) % hit_lines, 0), i % 4);
      end
    join_none
    traffic_stop = 0;
    wait_cycles(300);
    hits_start = hits_done;
    start = cycle;
    wait_cycles(window);
    $display("FIGURE hits_per_kcycle %0d", (hits_done - hits_start) * 1000 / (cycle - start));
    if ((hits_done - hits_start) * 1000 / (cycle - start) < 500)
      $display("hit rate below the goal of 500 per 1,000 cycles");
    traffic_stop = 1;
    wait_responses();
    traffic_stop = 0;

    // Read misses with dirty victims, hits in the gaps; measured after the first 300 requests
    for (int s = 0; s < set_count; s++)
      for (int b = 0; b < bank_count; b++)
        next_tag[b][s] = 100;
    stream_misses(300, dirty_sets, 1, next_set, next_tag);
    fills_start = memory.fill_lines;
    writebacks_start = memory.write_lines;
    hits_start = hits_done;
    start = cycle;
    stream_misses(1500, dirty_sets, 1, next_set, next_tag);
    $display("mixed window: %0d cycles, %0d fills, %0d writebacks, %0d hits", cycle - start, memory.fill_lines - fills_start,
             memory.write_lines - writebacks_start, hits_done - hits_start);
    $display("FIGURE fill_lines_per_kcycle %0d", (memory.fill_lines - fills_start) * 1000 / (cycle - start));
    $display("FIGURE writeback_lines_per_kcycle %0d", (memory.write_lines - writebacks_start) * 1000 / (cycle - start));
    wait_responses();

    // The same sets now hold clean lines: misses alone, without writebacks, for comparison
    stream_misses(100, dirty_sets, 0, next_set, next_tag);
    fills_start = memory.fill_lines;
    writebacks_start = memory.write_lines;
    start = cycle;
    stream_misses(300, dirty_sets, 0, next_set, next_tag);
    $display("clean victims, misses alone: %0d fills and %0d writebacks per 1,000 cycles",
             (memory.fill_lines - fills_start) * 1000 / (cycle - start), (memory.write_lines - writebacks_start) * 1000 / (cycle - start));
    wait_responses();
    final_checks("workload");
  endtask

  // Lines whose fill or writeback may still reach memory
  function automatic int memory_lines_pending();
    return outstanding_count + expected_writebacks.size();
  endfunction

  // The plan's peak functional workload: read misses alone, each evicting a dirty line
  task automatic test_peak();
    int dirty_sets = 32;
    int settle = 200;
    int window = 1500;
    int margin;
    int unsigned cycles;
    int unsigned fills;
    int unsigned writebacks;
    int unsigned hits;
    int unsigned fill_rate;
    int unsigned writeback_rate;
    int unsigned clean_start;
    int unsigned hits_start;
    int unsigned fills_start;
    int unsigned writebacks_start;
    longint unsigned start;
    int next_tag [4][64];
    int next_set = 0;
    watchdog_cycles = 60000;
    memory_timing(4, 10, 2, 12);
    memory.free_latency_max = 0;
    queue_limit = 16;
    max_in_flight = 128;

    // Every way of sets 32 to 63 dirty in all four banks
    for (int t = 0; t < way_count; t++)
      for (int s = 0; s < dirty_sets; s++)
        for (int b = 0; b < bank_count; b++)
          write_line(test_line(b, 32 + s, t), 4 + b, $urandom);
    drain();
    $display("warm: %0d lines written dirty in %0d sets", bank_count * dirty_sets * way_count, bank_count * dirty_sets);

    // Settle, then the window
    // The sets take misses in turn, so the 1,700 misses of both come to about 13 a set, within its 16
    // dirty ways. The model counts every clean victim, and the run fails on one.
    for (int s = 0; s < set_count; s++)
      for (int b = 0; b < bank_count; b++)
        next_tag[b][s] = 100;
    clean_start = model_clean_victims;
    stream_misses(settle, dirty_sets, 0, next_set, next_tag);
    margin = memory_lines_pending();
    fills_start = memory.fill_lines;
    writebacks_start = memory.write_lines;
    hits_start = hits_done;
    start = cycle;
    stream_misses(window, dirty_sets, 0, next_set, next_tag);
    cycles = int'(cycle - start);
    fills = memory.fill_lines - fills_start;
    writebacks = memory.write_lines - writebacks_start;
    margin += memory_lines_pending();
    wait_responses();
    hits = hits_done - hits_start;

    // Figures
    fill_rate = fills * 1000 / cycles;
    writeback_rate = writebacks * 1000 / cycles;
    $display("peak window: %0d cycles, %0d fills, %0d writebacks, %0d hits, %0d lines in flight at its ends",
             cycles, fills, writebacks, hits, margin);
    $display("FIGURE peak_fill_lines_per_kcycle %0d", fill_rate);
    $display("FIGURE peak_writeback_lines_per_kcycle %0d", writeback_rate);
    if (fill_rate < 500)
      $display("peak fill rate below the goal of 500 per 1,000 cycles");
    if (writeback_rate < 500)
      $display("peak writeback rate below the goal of 500 per 1,000 cycles");

    // The window is the peak only without hits and with a dirty victim for every miss
    if (hits != 0)
      fail($sformatf("peak window: %0d hits among requests meant to miss", hits));
    if (writebacks + margin < fills || fills + margin < writebacks)
      fail($sformatf("peak window: %0d writebacks against %0d fills, more apart than the %0d lines in flight; not every victim was dirty",
                     writebacks, fills, margin));
    if (model_clean_victims != clean_start)
      fail($sformatf("peak run: %0d misses evicted a clean line", model_clean_victims - clean_start));
    final_checks("peak");
  endtask

  // Read hits on an idle slice, one to each bank
  task automatic test_latency();
    int worst = 0;
    watchdog_cycles = 20000;
    memory_timing(10, 20, 5, 10);
    for (int b = 0; b < bank_count; b++)
      read_line(test_line(b, 9 + b, 3), b);
    drain();
    for (int b = 0; b < bank_count; b++) begin
      wait_cycles(40);
      read_line(test_line(b, 9 + b, 3), b);
      wait_responses();
      $display("bank %0d read hit: %0d cycles", b, latency_last);
      if (latency_last > worst)
        worst = latency_last;
    end
    if (hits_done != 4)
      fail($sformatf("%0d of the 4 timed reads were hits", hits_done));
    $display("FIGURE read_hit_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("read hit latency of %0d cycles exceeds 12", worst));
    final_checks("latency");
  endtask

  // Shared request streams, one request at a time
  localparam int STREAM_WORDS = 16384;
  logic [63:0] stream_req [STREAM_WORDS];
  logic [63:0] stream_exp [STREAM_WORDS];

  task automatic run_stream(input string name);
    int n;
    int count;
    int reads;
    int writes;
    int p;
    string path = {"tests/cases/", name};
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_req[i] = '1;
      stream_exp[i] = '1;
    end
    $readmemh({path, ".req"}, stream_req);
    $readmemh({path, ".exp"}, stream_exp);
    if (stream_req[0] === '1 || stream_exp[0] === '1) begin
      fail($sformatf("stream %s: request or expected file missing", name));
      return;
    end

    memory.clear_contents();
    core_reset();
    clear_memory_logs();
    count = int'(stream_exp[0]);
    n = 0;
    while (stream_req[5 * n] != 64'hF) begin
      logic [63:0] op = stream_req[5 * n];
      int cls = int'(stream_req[5 * n + 1]);
      int txid = int'(stream_req[5 * n + 2]);
      line_addr_t addr = line_addr_t'(stream_req[5 * n + 3]);
      logic [31:0] seed = stream_req[5 * n + 4][31:0];
      logic [63:0] want_error = stream_exp[1 + 2 * n];
      logic [63:0] want_seed = stream_exp[2 + 2 * n];
      if (5 * n + 5 >= STREAM_WORDS || n >= count) begin
        fail($sformatf("stream %s: requests and expected outcomes disagree in number", name));
        return;
      end
      case (op)
        0, 5: begin
          issue(0, addr, cls, 0, op == 5, txid);
          wait_responses();
          memory.fill_error_once.delete(addr);
          if (last_read_error !== want_error[0])
            fail($sformatf("stream %s request %0d: read of line %h gives error %b, expected %0d", name, n, addr, last_read_error, want_error));
          else if (!want_error[0] && last_read_line !== line_of_seed(want_seed[31:0]))
            fail($sformatf("stream %s request %0d: read of line %h gives seed %h, expected %h", name, n, addr, last_read_line[31:0], want_seed[31:0]));
        end
        1: begin
          issue(1, addr, cls, seed, 0, txid);
          wait_responses();
        end
        2: set_target(cls, int'(seed[12:0]));
        default: begin
          fail($sformatf("stream %s request %0d: unknown op %0d", name, n, op));
          return;
        end
      endcase
      n++;
    end
    if (n != count)
      fail($sformatf("stream %s: %0d requests, the expected file has %0d", name, n, count));
    drain();

    p = 1 + 2 * count;
    reads = int'(stream_exp[p]);
    p++;
    if (memory.read_log.size() != reads)
      fail($sformatf("stream %s: %0d memory reads, expected %0d", name, memory.read_log.size(), reads));
    for (int i = 0; i < reads; i++) begin
      if (i < memory.read_log.size() && memory.read_log[i] !== line_addr_t'(stream_exp[p + i]))
        fail($sformatf("stream %s: memory read %0d of line %h, expected %h", name, i, memory.read_log[i], stream_exp[p + i][45:0]));
    end
    p += reads;
    writes = int'(stream_exp[p]);
    p++;
    if (memory.write_log.size() != writes)
      fail($sformatf("stream %s: %0d writebacks, expected %0d", name, memory.write_log.size(), writes));
    for (int i = 0; i < writes; i++) begin
      line_addr_t addr = line_addr_t'(stream_exp[p + 2 * i]);
      logic [31:0] seed = stream_exp[p + 2 * i + 1][31:0];
      if (i < memory.write_log.size() &&
          (memory.write_log[i] !== addr || memory.write_data_log[i] !== line_of_seed(seed) || memory.write_poison_log[i] !== 0))
        fail($sformatf("stream %s: writeback %0d of line %h seed %h, expected line %h seed %h", name, i,
                       memory.write_log[i], memory.write_data_log[i][31:0], addr, seed));
    end
    p += 2 * writes;
    for (int c = 0; c < class_count; c++) begin
      logic [31:0] value;
      ahb_read(REG_COUNT + 12'(4 * c), value);
      if (value !== stream_exp[p + c][31:0])
        fail($sformatf("stream %s: COUNT[%0d] reads %0d, expected %0d", name, c, value, stream_exp[p + c]));
    end
    check_counts({"stream ", name});
    $display("stream %s: %0d requests, %0d memory reads, %0d writebacks", name, n, reads, writes);
  endtask

  task automatic test_stream();
    string names [$] = '{"banks_basic", "set_evict", "over_target", "ownership", "poison",
                         "random_one_set", "random_banks"};
    watchdog_cycles = 400000;
    memory_timing(3, 30, 2, 20);
    foreach (names[i])
      run_stream(names[i]);
    error_allowed = 4'b1000;
    check_error_register("stream");
  endtask

  // Random mixed traffic with the scoreboard
  task automatic test_random();
    watchdog_cycles = 200000;

    // Classes 12 to 15 stay over target through anchor lines in set 63
    for (int c = 12; c < 16; c++) begin
      read_line(test_line(c % 4, 63, c, 9), c);
      set_target(c, 0);
    end
    drain();

    // Concurrent, exact
    for (int round = 0; round < 4; round++) begin
      randomize_timing();
      memory.rd_buffers = int'($urandom_range(15, 1));
      memory.wr_buffers = int'($urandom_range(15, 2));
      rsp_buffers = int'($urandom_range(15, 1));
      bounce_mesh_link(int'($urandom_range(20, 3)));
      bounce_memory_link(int'($urandom_range(20, 3)));
      pool_random_sets(int'($urandom_range(12, 3)));
      for (int i = 0; i < pool_sets; i++)
        if (pool_set[i] == 63)
          pool_set[i] = 62;
      pool_tags = int'($urandom_range(40, 17));
      write_percent = int'($urandom_range(70, 20));
      stack_percent = int'($urandom_range(50, 0));
      fill_error_percent = round == 3 ? 5 : 0;
      max_in_flight = int'($urandom_range(64, 4));
      random_requests(700);
      drain();
      check_counts($sformatf("random round %0d", round));
      $display("random round %0d: %0d hits, %0d misses so far", round, model_hits, model_misses);
    end
    fill_error_percent = 0;
    max_in_flight = 64;

    // One at a time with targets moving
    max_in_flight = 1;
    pool_random_sets(3);
    pool_tags = 24;
    for (int i = 0; i < 12; i++) begin
      for (int k = 0; k < 3; k++) begin
        int c = int'($urandom_range(11, 0));
        int value = count_model[c] + int'($urandom_range(4, 0)) - 2;
        set_target(c, value < 0 ? 0 : value);
      end
      random_requests(25);
      wait_responses();
    end
    drain();
    check_counts("random with targets");
    for (int c = 0; c < 12; c++)
      set_target(c, 4096);
    max_in_flight = 64;

    // Lines of one set in flight together: data exact, totals only
    fuzzy_ok = 1;
    stack_percent = 20;
    pool_random_sets(2);
    pool_tags = 22;
    random_requests(800);
    fuzzy_ok = 0;
    final_checks("random");
  endtask

  // One line or one set, requests meeting on it
  task automatic test_hazards();
    line_addr_t lines [$];
    line_addr_t victim;
    line_addr_t target_line;
    int b;
    int s;
    int w;
    int done_before;
    watchdog_cycles = 150000;

    // Reads and writes stacked behind slow fills
    memory_timing(150, 220, 5, 20);
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(test_line(i % 4, 20 + i, 7));
    foreach (lines[i]) read_line(lines[i], 1);
    foreach (lines[i]) read_line(lines[i], 2);
    foreach (lines[i]) write_line(lines[i], 3, $urandom);
    foreach (lines[i]) read_line(lines[i], 3);
    foreach (lines[i]) write_line(lines[i], 1, $urandom);
    foreach (lines[i]) write_line(lines[i], 2, $urandom);
    foreach (lines[i]) read_line(lines[i], 4);
    foreach (lines[i]) read_line(lines[i], 1);
    drain();

    // The same lines evicted and read back from memory, so that a write lost on a filled
    // line shows as a missing writeback or stale data
    memory_timing(5, 20, 3, 15);
    for (int t = 0; t < 16; t++)
      foreach (lines[i]) read_line(line_address(bank_of(lines[i]), set_of(lines[i]), 38'(500 + t)), 2);
    foreach (lines[i]) read_line(lines[i], 2);
    drain();
    check_counts("stacked lines evicted and read back");

    // Back-to-back writes and reads of one line at full rate
    memory_timing(3, 10, 2, 10);
    issue_gap_max = 0;
    write_gap_max = 0;
    for (int i = 0; i < 6; i++) begin
      line_addr_t addr = test_line(i % 4, 30 + i, 2);
      write_line(addr, 5, $urandom);
      write_line(addr, 6, $urandom);
      write_line(addr, 5, $urandom);
      read_line(addr, 7);
      write_line(addr, 5, $urandom);
      read_line(addr, 5);
      read_line(addr, 6);
    end
    drain();
    check_counts("same-line bursts");

    // Read and write of a line whose writeback is not acknowledged
    b = 1;
    s = 40;
    for (int t = 0; t < 16; t++)
      write_line(test_line(b, s, t), 2, $urandom);
    drain();
    memory.stall_acks = 1;
    w = choose_victim(b, s);
    victim = line_address(b, s, way_tag[b][s][w]);
    read_line(test_line(b, s, 50), 2);
    wait_responses();
    while (memory.write_lines == 0 || memory.write_log[memory.write_log.size() - 1] !== victim)
      @(negedge core_clk);
    done_before = reads_done + writes_done;
    read_line(victim, 3);
    write_line(victim, 3, $urandom);
    read_line(victim, 4);
    wait_cycles(400);
    if (reads_done + writes_done != done_before)
      fail("a request to a line with an unacknowledged writeback finished before the acknowledge");
    memory.stall_acks = 0;
    drain();

    // A write that waits for a writeback entry is not overtaken by the next write
    memory.stall_acks = 1;
    b = 2;
    for (s = 0; s < 9; s++)
      for (int t = 0; t < 16; t++)
        write_line(test_line(b, s, t), 1, $urandom);
    wait_responses();
    for (s = 0; s < 8; s++)
      read_line(test_line(b, s, 60), 1);
    wait_responses();
    target_line = test_line(b, 8, 61);
    done_before = reads_done + writes_done;
    write_line(target_line, 5, $urandom);
    write_line(target_line, 6, $urandom);
    read_line(target_line, 7);
    write_line(target_line, 5, $urandom);
    read_line(target_line, 5);
    wait_cycles(400);
    if (reads_done + writes_done != done_before)
      fail("a write needing a writeback entry finished while every entry of its bank waited for an acknowledge");
    memory.stall_acks = 0;
    drain();

    // A miss right behind a read miss in its set, whose new class is the only one over
    // target: the fill-pending way is no victim. Either order of the two misses evicts the
    // same two clean lines and reads each new line once, so the set stays exact for the
    // pair and goes fuzzy only once both are answered.
    memory_timing(100, 150, 5, 20);
    issue_gap_max = 0;
    for (b = 0; b < bank_count; b++) begin
      read_line(test_line(b, 55, 200), 11);
      for (s = 56; s < 59; s++)
        for (int t = 0; t < 16; t++)
          read_line(test_line(b, s, 200 + t), 1);
    end
    drain();
    set_target(11, 0);
    for (s = 56; s < 59; s++)
      for (b = 0; b < bank_count; b++) begin
        read_line(test_line(b, s, 220), 11);
        pair_ok = 1;
        if (s == 57)
          write_line(test_line(b, s, 221), 1, $urandom);
        else
          read_line(test_line(b, s, 221), s == 58 ? 11 : 1);
        pair_ok = 0;
        wait_cycles(30);
      end
    drain();
    check_counts("misses behind a fill-pending way");
    for (s = 56; s < 59; s++)
      for (b = 0; b < bank_count; b++)
        make_fuzzy(b, s);
    set_target(11, 4096);

    // A read of a dirty victim right behind the miss that evicts it. Its lookup comes two
    // edges after the eviction's and must already find the writeback entry, so memory sees
    // the writeback before the read. Every other line of the set is clean, so the read has
    // a victim of its own at once and would fetch the line from memory on a missed entry.
    // The other ways are read in order of their distance from the dirty one in the tree,
    // which leaves the pseudo-LRU bits pointing at it.
    memory_timing(20, 40, 30, 60);
    for (b = 0; b < bank_count; b++)
      for (int t = 0; t < 16; t++)
        read_line(test_line(b, 12, t, 7), 4);
    drain();
    for (b = 0; b < bank_count; b++) begin
      int dirty_way = find_way(test_line(b, 12, 0, 7));
      if (dirty_way < 0) begin
        fail($sformatf("bank %0d lost line %h of its set 12 while filling it", b, test_line(b, 12, 0, 7)));
        continue;
      end
      write_line(test_line(b, 12, 0, 7), 4, $urandom);
      for (int d = 1; d < 16; d++)
        read_line(line_address(b, 12, way_tag[b][12][dirty_way ^ d]), 4);
    end
    drain();
    for (b = 0; b < bank_count; b++) begin
      w = choose_victim(b, 12);
      victim = line_address(b, 12, way_tag[b][12][w]);
      if (way_state[b][12][w] != DIRTY)
        fail($sformatf("set 12 of bank %0d evicts the clean line %h next, not its dirty one", b, victim));
      read_line(test_line(b, 12, 40, 7), 4);
      pair_ok = 1;
      read_line(victim, 5);
      pair_ok = 0;
    end
    drain();
    check_counts("a dirty victim read right behind its eviction");

    // A read of a line whose writeback is acknowledged while the read is being tried. The
    // read goes to the replay queue in the cycle of the acknowledge or just after it, and
    // must be woken by it, as nothing else happens in the bank afterwards. Each round evicts
    // a dirty line with acknowledges held, sends the read of that line once memory has the
    // writeback, and lets the acknowledge go one cycle later than in the round before.
    for (s = 44; s < 48; s++)
      for (int t = 0; t < 16; t++)
        for (b = 0; b < bank_count; b++)
          write_line(test_line(b, s, t, 8), 4, $urandom);
    drain();
    memory_timing(2, 4, 1, 1);
    for (int round = 0; round < 24; round++) begin
      b = round % 4;
      s = 44 + round / 4 % 4;
      memory.stall_acks = 1;
      w = choose_victim(b, s);
      victim = line_address(b, s, way_tag[b][s][w]);
      read_line(test_line(b, s, 60 + round, 8), 2);
      wait_responses();
      while (memory.write_lines == 0 || memory.write_log[memory.write_log.size() - 1] !== victim)
        @(negedge core_clk);
      wait_cycles(10);
      read_line(victim, 3);
      wait_cycles(round);
      memory.stall_acks = 0;
      wait_responses(2000);
    end
    drain();

    // A read that waits for a writeback's acknowledge leaves the bank's issue slots to
    // others until the acknowledge comes. Each bank answers a stream of hits once alone and
    // once with such a read in its queue, and must take no longer the second time.
    for (b = 0; b < bank_count; b++) begin
      for (int t = 0; t < 16; t++)
        write_line(test_line(b, 40, t, 9), 4, $urandom);
      for (s = 48; s < 56; s++)
        read_line(test_line(b, s, 0, 9), 4);
    end
    drain();
    for (b = 0; b < bank_count; b++) begin
      longint unsigned stream_cycles [2];
      for (int i = 0; i < 16; i++) begin
        w = choose_victim(b, 40);
        if (way_state[b][40][w] == DIRTY)
          break;
        write_line(line_address(b, 40, way_tag[b][40][w]), 4, $urandom);
        drain();
      end
      for (int pass = 0; pass < 2; pass++) begin
        longint unsigned start;
        int unsigned hits_before;
        if (pass == 1) begin
          memory.stall_acks = 1;
          w = choose_victim(b, 40);
          victim = line_address(b, 40, way_tag[b][40][w]);
          read_line(test_line(b, 40, 20, 9), 4);
          wait_responses();
          while (memory.write_lines == 0 || memory.write_log[memory.write_log.size() - 1] !== victim)
            @(negedge core_clk);
          read_line(victim, 5);
          wait_cycles(20);
        end
        hits_before = hits_done;
        start = cycle;
        for (int i = 0; i < 200; i++)
          read_line(test_line(b, 48 + i % 8, 0, 9), 4);
        while (hits_done - hits_before < 200)
          @(negedge core_clk);
        stream_cycles[pass] = cycle - start;
      end
      memory.stall_acks = 0;
      wait_responses();
      if (stream_cycles[1] > stream_cycles[0] + 8)
        fail($sformatf("bank %0d answers 200 hits in %0d cycles with a read waiting for an acknowledge, %0d without",
                       b, stream_cycles[1], stream_cycles[0]));
      $display("bank %0d, hits behind a read waiting for an acknowledge: %0d cycles, %0d alone", b, stream_cycles[1], stream_cycles[0]);
    end
    drain();

    // A miss that waits for a writeback entry is armed only by an acknowledge or the evict
    // register's grant, so with acknowledges held it takes no tag slot. Each bank holds its
    // eight writeback entries and answers a stream of hits and read misses to empty sets
    // once alone and once with such a miss queued. The fills and replays of the stream are
    // changes of other kinds, and the stream must take no longer the second time.
    memory_timing(6, 6, 1, 1);
    for (b = 0; b < bank_count; b++) begin
      for (int t = 0; t < 16; t++)
        write_line(test_line(b, 41, t, 9), 4, $urandom);
      for (s = 48; s < 56; s++)
        read_line(test_line(b, s, 0, 9), 4);
    end
    drain();
    for (b = 0; b < bank_count; b++) begin
      longint unsigned stream_cycles [2];
      int held = 0;
      line_addr_t evicted [$];
      memory.stall_acks = 1;
      for (int t = 16; t < 32 && held < 8; t++) begin
        w = choose_victim(b, 41);
        if (way_state[b][41][w] == DIRTY) begin
          held++;
          evicted.push_back(line_address(b, 41, way_tag[b][41][w]));
        end
        read_line(test_line(b, 41, t, 9), 4);
        wait_responses();
      end
      for (int i = 0; i < 16; i++) begin
        w = choose_victim(b, 41);
        if (way_state[b][41][w] == DIRTY)
          break;
        write_line(line_address(b, 41, way_tag[b][41][w]), 4, $urandom);
        wait_responses();
      end
      if (held != 8 || way_state[b][41][w] != DIRTY) begin
        fail($sformatf("bank %0d: set 41 gave %0d dirty victims of 8 and no dirty one next", b, held));
        memory.stall_acks = 0;
        continue;
      end
      for (int pass = 0; pass < 2; pass++) begin
        longint unsigned start;
        int unsigned done_start;
        if (pass == 1) begin
          read_line(test_line(b, 41, 40, 9), 4);
          wait_cycles(20);
        end
        done_start = reads_done;
        start = cycle;
        for (int i = 0; i < 200; i++)
          if (i % 10 == 9)
            read_line(test_line(b, 59 + i / 10 % 5, 100 + 20 * pass + i / 10, 9), 4);
          else
            read_line(test_line(b, 48 + i % 8, 0, 9), 4);
        while (reads_done - done_start < 200)
          @(negedge core_clk);
        stream_cycles[pass] = cycle - start;
      end

      // A read miss pushed into the replay queue right behind a replay that leaves. Two
      // reads of evicted lines join the waiting miss in the queue. Each round then sends a
      // miss with a slow fill, which takes the fourth entry and the lowest fill entry, and a
      // miss with a fast fill, which replays from the fifth entry while the slow one still
      // holds its fill entry. A third miss follows two cycles later each round, so that in
      // one round it reaches the queue right behind the slow miss's replay and takes the
      // fifth entry. Every round must finish, as nothing else goes on in the bank.
      fuzzy_ok = 1;
      read_line(evicted[0], 4);
      read_line(evicted[1], 4);
      fuzzy_ok = 0;
      wait_cycles(20);
      for (int delay = 0; delay < 64; delay += 2) begin
        int unsigned done_start = reads_done;
        int unsigned commands = memory.read_commands;
        longint unsigned start;
        memory_timing(60, 60, 1, 1);
        read_line(test_line(b, 16 + delay / 2 % 4, 40 + delay, 9), 4);
        while (memory.read_commands == commands)
          @(negedge core_clk);
        memory_timing(4, 4, 1, 1);
        read_line(test_line(b, 28 + delay / 2 % 2, 40 + delay, 9), 4);
        while (reads_done == done_start)
          @(negedge core_clk);
        wait_cycles(delay);
        read_line(test_line(b, 36 + delay / 2 % 4, 40 + delay, 9), 4);
        start = cycle;
        while (reads_done - done_start < 3 && cycle - start < 1000)
          @(negedge core_clk);
        if (reads_done - done_start < 3) begin
          fail($sformatf("bank %0d: a read miss sent %0d cycles after a fast miss was answered is unanswered after 1000 cycles",
                         b, delay));
          break;
        end
      end

      memory.stall_acks = 0;
      wait_responses();
      if (stream_cycles[1] > stream_cycles[0] + 8)
        fail($sformatf("bank %0d answers 200 reads in %0d cycles with a miss waiting for a writeback entry, %0d without",
                       b, stream_cycles[1], stream_cycles[0]));
      $display("bank %0d, reads behind a miss waiting for a writeback entry: %0d cycles, %0d alone", b, stream_cycles[1], stream_cycles[0]);
    end
    drain();

    // A miss waiting for its own fill takes no tag slot before that fill is written, so a
    // younger miss whose fill comes first is answered as fast as alone. The older miss is
    // placed in each queue entry in turn, below it only misses waiting for a writeback
    // entry, which sleep while acknowledges are held. The younger miss needs the entry
    // above, so the last entry is not reached.
    memory_timing(6, 6, 1, 1);
    for (b = 0; b < bank_count; b++)
      for (int t = 0; t < 16; t++)
        write_line(test_line(b, 42, t, 9), 4, $urandom);
    drain();
    for (b = 0; b < bank_count; b++) begin
      int held = 0;
      memory.stall_acks = 1;
      for (int t = 16; t < 32 && held < 8; t++) begin
        w = choose_victim(b, 42);
        if (way_state[b][42][w] == DIRTY)
          held++;
        read_line(test_line(b, 42, t, 9), 4);
        wait_responses();
      end
      for (int i = 0; i < 16; i++) begin
        w = choose_victim(b, 42);
        if (way_state[b][42][w] == DIRTY)
          break;
        write_line(line_address(b, 42, way_tag[b][42][w]), 4, $urandom);
        wait_responses();
      end
      if (held != 8 || way_state[b][42][w] != DIRTY) begin
        fail($sformatf("bank %0d: set 42 gave %0d dirty victims of 8 and no dirty one next", b, held));
        memory.stall_acks = 0;
        continue;
      end
      for (int entry = 0; entry < 7; entry++) begin
        int miss_latency [2];
        int unsigned answered;
        for (int pass = 0; pass < 2; pass++) begin
          int unsigned done_start;
          int unsigned commands = memory.read_commands;
          if (pass == 1) begin
            memory_timing(300, 300, 1, 1);
            read_line(test_line(b, 17, 200 + entry, 9), 4);
            while (memory.read_commands == commands)
              @(negedge core_clk);
            wait_cycles(20);
          end
          memory_timing(6, 6, 1, 1);
          done_start = reads_done;
          read_line(test_line(b, 18 + entry % 2, 200 + 2 * entry + pass, 9), 4);
          while (reads_done == done_start)
            @(negedge core_clk);
          miss_latency[pass] = latency_last;
        end
        if (miss_latency[1] > miss_latency[0])
          fail($sformatf("bank %0d answers a read miss in %0d cycles behind an older miss waiting for its fill in entry %0d, %0d alone",
                         b, miss_latency[1], entry, miss_latency[0]));
        $display("bank %0d, read miss behind a miss waiting for its fill in entry %0d: %0d cycles, %0d alone",
                 b, entry, miss_latency[1], miss_latency[0]);
        answered = reads_done;
        while (reads_done == answered)
          @(negedge core_clk);
        fuzzy_ok = 1;
        read_line(test_line(b, 42, 40 + entry, 9), 4);
        fuzzy_ok = 0;
        wait_cycles(20);
      end
      memory.stall_acks = 0;
      wait_responses();
    end
    drain();

    // A miss looked up after the last fill of its set, while the filled lines still wait
    // for their requests' replays (the counterexample of the protocol models' wake rule).
    // Each round stalls seven misses in a full set of every bank, releases the fills and
    // sends one more miss to each of those sets, four cycles later than in the round
    // before. The late miss must finish once the replays have left, with nothing else
    // going on in the bank.
    fuzzy_ok = 1;
    memory_timing(6, 6, 3, 10);
    for (int t = 0; t < 16; t++)
      for (s = 0; s < 16; s++)
        for (b = 0; b < bank_count; b++)
          read_line(test_line(b, s, t, 6), 1);
    drain();
    for (int round = 0; round < 16; round++) begin
      memory.stall_fills = 1;
      for (int t = 0; t < 7; t++)
        for (b = 0; b < bank_count; b++)
          read_line(test_line(b, round, 100 + t, 6), 2);
      wait_cycles(100);
      memory.stall_fills = 0;
      wait_cycles(4 * round);
      for (b = 0; b < bank_count; b++)
        read_line(test_line(b, round, 120, 6), 3);
      wait_responses(3000);
    end
    drain();

    // Many lines of one set in flight, slow fills
    memory_timing(60, 200, 5, 40);
    for (int t = 0; t < 20; t++)
      read_line(test_line(3, 50, 100 + t), t % 16);
    for (int t = 0; t < 6; t++)
      write_line(test_line(3, 50, 120 + t), 9, $urandom);
    for (int t = 0; t < 20; t++)
      read_line(test_line(3, 50, 100 + t), 10);
    drain();

    // Random traffic on few sets, lines meeting in any order
    randomize_timing();
    pool_random_sets(2);
    pool_tags = 20;
    write_percent = 50;
    stack_percent = 40;
    random_requests(600);

    // Eight read misses queued in one bank: five wait for their fills and three for a
    // fill entry. One fill frees an entry for the oldest of the three, and the last one
    // is tried and waits again. Hits then use up the bank's response credits, and two
    // more fills free two entries while no try can issue. Once the credits return, both
    // waiting misses must send their memory reads, with every other fill still held.
    memory_timing(6, 6, 1, 1);
    memory.in_order = 1;
    for (b = 0; b < bank_count; b++) begin
      int clean_sets [$];
      line_addr_t hit_lines [$];
      int unsigned fills_before;
      int unsigned commands_before;
      longint unsigned start;

      // Sets whose next victim is clean
      for (s = 0; s < 64 && clean_sets.size() < 12; s++)
        if (!set_fuzzy[b][s] && way_state[b][s][choose_victim(b, s)] != DIRTY)
          clean_sets.push_back(s);
      if (clean_sets.size() < 12) begin
        fail($sformatf("bank %0d has %0d sets with a clean victim, 12 needed", b, clean_sets.size()));
        continue;
      end
      for (int i = 0; i < 4; i++) begin
        hit_lines.push_back(test_line(b, clean_sets[8 + i], 0, 10));
        read_line(hit_lines[i], 4);
      end
      drain();

      // Eight misses queued
      memory.stall_fills = 1;
      commands_before = memory.read_commands;
      for (int i = 0; i < 8; i++)
        read_line(test_line(b, clean_sets[i], 1, 10), 4);
      wait_cycles(60);
      if (outstanding_count != 8 || memory.read_commands - commands_before != BANK_FILL_ENTRIES)
        fail($sformatf("bank %0d: %0d of 8 read misses wait, %0d memory reads, expected %0d",
                       b, outstanding_count, memory.read_commands - commands_before, BANK_FILL_ENTRIES));

      // One fill
      fills_before = memory.fill_lines;
      memory.stall_fills = 0;
      wait (memory.fill_lines != fills_before);
      memory.stall_fills = 1;
      wait_cycles(60);

      // Hits up to the response credits
      rsp_hold = 1;
      for (int i = 0; i < 14; i++)
        read_line(hit_lines[i % 4], 4);
      wait_cycles(100);

      // Two fills without response credits
      commands_before = memory.read_commands;
      fills_before = memory.fill_lines;
      memory.stall_fills = 0;
      wait (memory.fill_lines == fills_before + 2);
      memory.stall_fills = 1;
      wait_cycles(40);
      if (memory.read_commands != commands_before)
        fail($sformatf("bank %0d: a read miss went to memory while the mesh held every response credit", b));
      rsp_hold = 0;
      start = cycle;
      while (memory.read_commands - commands_before < 2 && cycle - start < 500)
        @(negedge core_clk);
      if (memory.read_commands - commands_before < 2)
        fail($sformatf("bank %0d: %0d of 2 waiting read misses sent to memory 500 cycles after the response credits returned",
                       b, memory.read_commands - commands_before));
      else
        $display("bank %0d, two waiting read misses sent to memory %0d cycles after the response credits returned", b, cycle - start);
      memory.stall_fills = 0;
      wait_responses();
    end
    memory.in_order = 0;
    drain();
    check_counts("eight read misses in the replay queue");

    fuzzy_ok = 0;
    final_checks("hazards");
  endtask

  // Memory returns a single write credit. A writeback sends beat 0 with it and beat 1 with
  // the next credit, which memory returns 20 cycles after it sees beat 0.
  task automatic one_write_credit();
    int b = 1;
    int s = 45;
    int flits_before;
    int credits_before;
    longint unsigned start;
    longint unsigned beat0;
    longint unsigned credit;
    longint unsigned beat1;
    memory.wr_buffers = 1;
    memory.wr_free_delay = 20;
    core_reset();
    wait_cycles(10);
    if (memory.slice_wr_credits != 1)
      fail($sformatf("one write credit: memory shows %0d write credits in the slice, expected 1", memory.slice_wr_credits));

    // Every way of the set dirty, then a read miss with a dirty victim
    for (int t = 0; t < 16; t++)
      write_line(test_line(b, s, t, 11), 3, $urandom);
    wait_responses();
    if (memory.write_flit_cycles.size() != 0)
      fail("one write credit: a write flit left before any dirty line was evicted");
    flits_before = memory.write_flit_cycles.size();
    credits_before = memory.write_credit_cycles.size();
    read_line(test_line(b, s, 16, 11), 3);
    start = cycle;
    while (memory.write_flit_cycles.size() < flits_before + 2 && cycle - start < 400)
      @(negedge core_clk);
    if (memory.write_flit_cycles.size() == flits_before) begin
      fail("one write credit: no writeback left in 400 cycles; a write line must start with one credit and send beat 1 when the next arrives");
    end else if (memory.write_flit_cycles.size() == flits_before + 1) begin
      fail($sformatf("one write credit: beat 1 of the writeback did not leave within %0d cycles of beat 0", cycle - memory.write_flit_cycles[flits_before]));
    end else if (memory.write_credit_cycles.size() <= credits_before) begin
      fail("one write credit: both beats left without the second credit");
    end else begin
      beat0 = memory.write_flit_cycles[flits_before];
      credit = memory.write_credit_cycles[credits_before];
      beat1 = memory.write_flit_cycles[flits_before + 1];
      $display("one write credit: beat 0 in cycle %0d, second credit in cycle %0d, beat 1 in cycle %0d", beat0, credit, beat1);
      if (beat1 <= credit || beat1 > credit + 8)
        fail($sformatf("one write credit: beat 1 leaves %0d cycles after the second credit, expected 1 to 8", longint'(beat1) - longint'(credit)));
    end

    // Credits back to normal
    wait_responses();
    memory.wr_free_delay = -1;
    memory.wr_buffers = 15;
    bounce_memory_link(5);
    drain();
  endtask

  // Read hits to one bank with every response credit at hand: one line every two cycles
  task automatic one_bank_hits();
    int b = 2;
    int window = 1000;
    int unsigned first;
    int unsigned lines;
    longint unsigned start;
    bit stream_stop = 0;
    bit stream_running = 1;
    rsp_buffers = 15;
    rsp_delay_max = 0;
    rsp_hold = 0;
    issue_gap_max = 0;
    write_gap_max = 0;
    queue_limit = 64;
    max_in_flight = 200;
    bounce_mesh_link(5);

    // 64 lines resident in bank 2
    for (int s = 0; s < set_count; s++)
      read_line(test_line(b, s, 0, 12), 1);
    drain();

    // A request flit whenever the mesh stop holds a request credit
    first = reads_done;
    fork
      begin
        for (int i = 0; i < 1200 && !stream_stop; i++)
          read_line(test_line(b, i % set_count, 0, 12), 1);
        stream_running = 0;
      end
    join_none
    start = cycle;
    while (reads_done == first && cycle - start < 200)
      @(negedge core_clk);
    first = reads_done;
    start = cycle;
    wait_cycles(window);
    lines = (reads_done - first) * 1000 / (cycle - start);
    stream_stop = 1;
    while (stream_running)
      @(negedge core_clk);
    wait_responses();
    $display("FIGURE one_bank_hits_per_kcycle %0d", lines);
    if (lines < 495)
      fail($sformatf("read hits to one bank: %0d lines per 1,000 cycles with every response credit at hand, below one hit every two cycles (495)", lines));
    queue_limit = 4;
    max_in_flight = 64;
  endtask

  // Full buffers and withheld credits
  task automatic test_buffers();
    line_addr_t victims [$];
    int done_before;
    int reads_before;
    watchdog_cycles = 150000;
    memory_timing(5, 30, 3, 20);
    queue_limit = 8;
    max_in_flight = 200;

    // Write credits withheld: the slice starts this link with none. The lines' tags have
    // their high bits set, so that every writeback entry carries ones in its address.
    memory.hold_wr_credits = 1;
    bounce_memory_link(10);
    for (int t = 0; t < 16; t++)
      for (int s = 0; s < 9; s++)
        for (int b = 0; b < bank_count; b++)
          write_line(line_address(b, s, ~38'(t)), b, $urandom);
    wait_responses();
    victims.delete();
    for (int s = 0; s < 9; s++)
      for (int b = 0; b < bank_count; b++) begin
        int w = choose_victim(b, s);
        victims.push_back(line_address(b, s, way_tag[b][s][w]));
        read_line(test_line(b, s, 40), 8 + b);
      end
    wait_cycles(500);
    for (int b = 0; b < bank_count; b++) begin
      int waiting = 0;
      for (int i = 0; i < txid_count; i++)
        if (txid_busy[i] && bank_of(outstanding[i].addr) == b)
          waiting++;
      if (waiting != 1)
        fail($sformatf("bank %0d: %0d of 9 read misses with dirty victims wait without write credits, expected 1 (8 writeback entries)",
                       b, waiting));
    end
    if (memory.write_lines != 0)
      fail("writebacks reached memory without write credits");

    // Evicted lines whose writebacks cannot leave: their reads wait
    done_before = reads_done + writes_done;
    foreach (victims[i])
      if (active_count[bank_of(victims[i])][set_of(victims[i])] == 0)
        read_line(victims[i], 12);
    wait_cycles(500);
    if (reads_done + writes_done != done_before)
      fail("a read of an evicted line finished before its writeback was acknowledged");
    memory.hold_wr_credits = 0;
    drain();

    // The memory link lost in each cycle of a burst of 32 writebacks, one drop a round.
    // Each round starts the link with no write credits and every writeback entry taken by
    // a write miss with a dirty victim. Credits then return one a cycle, so the burst keeps
    // the same timing from round to round and each drop meets a different flit. Whatever
    // was in flight is sent again from its first beat.
    memory.free_latency_max = 0;
    for (int t = 0; t < 16; t++)
      for (int s = 56; s < 64; s++)
        for (int b = 0; b < bank_count; b++)
          write_line(test_line(b, s, t), 3, $urandom);
    wait_responses();
    for (int delay = 0; delay < 72; delay++) begin
      memory.hold_wr_credits = 1;
      bounce_memory_link(10);
      for (int s = 56; s < 64; s++)
        for (int b = 0; b < bank_count; b++)
          write_line(test_line(b, s, 16 + delay), 3, $urandom);
      wait_responses();
      wait_cycles(20);
      memory.hold_wr_credits = 0;
      wait_cycles(delay);
      bounce_memory_link(3);
      drain(20000);
    end
    memory.free_latency_max = 3;

    // Every fill entry taken, then mesh writes behind the waiting misses
    memory.stall_fills = 1;
    queue_limit = 64;
    reads_before = memory.read_commands;
    for (int s = 20; s < 40; s++)
      for (int b = 0; b < bank_count; b++)
        read_line(test_line(b, s, 3), b);
    wait_cycles(400);
    if (memory.read_commands - reads_before != 4 * BANK_FILL_ENTRIES)
      fail($sformatf("%0d memory reads with fills stalled, expected %0d (%0d fill entries a bank)",
                     memory.read_commands - reads_before, 4 * BANK_FILL_ENTRIES, BANK_FILL_ENTRIES));
    for (int s = 40; s < 50; s++)
      for (int b = 0; b < bank_count; b++)
        write_line(test_line(b, s, 4), 5, $urandom);
    wait_cycles(600);
    if (req_credits != 0)
      fail($sformatf("mesh stop holds %0d request credits while writes wait behind stalled misses", req_credits));
    memory.stall_fills = 0;
    drain();
    queue_limit = 8;

    // Response credits withheld, then a single response buffer
    rsp_hold = 1;
    pool_random_sets(6);
    pool_tags = 20;
    random_requests(40);
    wait_cycles(300);
    if (rsp_credits_out > 1)
      fail($sformatf("the slice keeps %0d response credits unused while responses wait", rsp_credits_out));
    rsp_hold = 0;
    drain();
    rsp_buffers = 1;
    bounce_mesh_link(5);
    randomize_timing();
    random_requests(300);
    drain();

    // One response buffer returned slowly, reads from every bank arriving apart, so that a
    // bank's response is ready while another's read waits for the credit of its second beat
    rsp_delay_max = 30;
    issue_gap_max = 12;
    write_percent = 0;
    max_in_flight = 8;
    random_requests(300);
    drain();
    write_percent = 40;
    max_in_flight = 200;
    rsp_buffers = 15;
    bounce_mesh_link(5);

    // Few memory buffers, fills in order
    memory.rd_buffers = 1;
    memory.wr_buffers = 2;
    memory.in_order = 1;
    bounce_memory_link(5);
    random_requests(300);
    drain();
    memory.rd_buffers = 15;
    memory.wr_buffers = 15;
    memory.in_order = 0;
    bounce_memory_link(5);
    final_checks("buffers");

    // One write credit, then hits streaming to one bank
    one_write_credit();
    final_checks("one write credit");
    one_bank_hits();
    final_checks("hits to one bank");
  endtask

  // Faults in the macro models
  task automatic wait_fault_taken(input int unsigned count_before, input string kind);
    int unsigned now;
    for (int i = 0; i < 2000; i++) begin
      case (kind)
        "data": now = slc_fault_pkg::ram256x128_count;
        "check": now = slc_fault_pkg::ram256x64_count;
        "tag": now = slc_fault_pkg::ram64x256_count;
        default: now = slc_fault_pkg::regfile64x64_count;
      endcase
      if (now != count_before)
        return;
      @(negedge core_clk);
    end
    fail($sformatf("the %s fault was never taken by a macro", kind));
  endtask

  function automatic void clear_faults();
    slc_fault_pkg::ram256x128_write_mask = '0;
    slc_fault_pkg::ram256x128_read_mask = '0;
    slc_fault_pkg::ram256x64_write_mask = '0;
    slc_fault_pkg::ram256x64_read_mask = '0;
    slc_fault_pkg::ram64x256_write_mask = '0;
    slc_fault_pkg::ram64x256_read_mask = '0;
    slc_fault_pkg::regfile64x64_write_mask = '0;
    slc_fault_pkg::regfile64x64_read_mask = '0;
    slc_fault_pkg::keep_masks = 0;
    slc_fault_pkg::scope = "";
  endfunction

  // The word of the line holds an uncorrectable error, in a beat not known to the bench
  function automatic void mark_uncorrectable(input line_addr_t addr);
    int w = find_way(addr);
    if (w < 0)
      fail($sformatf("bench: line %h not in the model", addr));
    else
      way_bad[bank_of(addr)][set_of(addr)][w] = 2'b11;
  endfunction

  task automatic expect_error_bits(input logic [3:0] bits, input string where);
    error_expected = bits;
    drain();
    check_error_register(where);
    clear_error_register();
    expect_register(REG_ERROR, 0, "ERROR after write-1-to-clear");
  endtask

  task automatic evict_line(input line_addr_t addr, input int first_tag);
    int b = bank_of(addr);
    int s = set_of(addr);
    int tag = first_tag;
    for (int i = 0; i < 17 && find_way(addr) >= 0; i++) begin
      read_line(test_line(b, s, tag, 3), 1);
      tag++;
      wait_responses();
    end
    if (find_way(addr) >= 0)
      fail($sformatf("bench: line %h never chosen as victim", addr));
  endtask

  task automatic test_errors();
    line_addr_t addr;
    logic [31:0] value;
    int unsigned count_before;
    int bit_index;
    watchdog_cycles = 150000;
    memory_timing(5, 20, 3, 10);
    clear_faults();
    clear_error_register();

    // Fill error from memory: poisoned line, sticky ERROR[3], write-1-to-clear
    addr = test_line(0, 11, 1);
    issue(0, addr, 6, 0, 1);
    wait_responses();
    drain();
    check_error_register("fill error");
    ahb_write(REG_ERROR, 32'h7);
    expect_register(REG_ERROR, 32'h8, "ERROR after clearing other bits");
    ahb_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'h8, "ERROR after writing 0");
    ahb_write(REG_ERROR, 32'h8);
    expect_register(REG_ERROR, 32'h0, "ERROR after write-1-to-clear");
    error_expected = 0;
    read_line(addr, 7);
    read_line(addr, 6);
    write_line(addr, 6, $urandom);
    read_line(addr, 6);
    addr = test_line(0, 12, 0);
    issue(0, addr, 6, 0, 1);
    wait_responses();
    for (int t = 1; t < 20; t++)
      read_line(test_line(0, 12, t), 5);
    expect_error_bits(4'b1000, "poisoned fills");

    // Clean fill pulled right ahead of a poisoned fill of the next bank
    // The line bus is shared and keeps the flag of its last beat, so the clean bank's input
    // register holds the poisoned first beat in the cycle after its own second beat. Hits at
    // full rate keep the clean bank's tag slot busy in every other cycle. They start a cycle
    // later each round, so that in some rounds the clean fill issues a cycle after its second
    // beat. Every bank takes the clean place in four rounds.
    for (int b = 0; b < bank_count; b++)
      read_line(test_line(b, 20, 0), 5);
    wait_responses();
    memory.in_order = 1;
    memory_timing(12, 12, 3, 10);
    for (int round = 0; round < 16; round++) begin
      int clean_bank = round / 4;
      int poisoned_bank = (clean_bank + 1) % bank_count;
      read_line(test_line(clean_bank, 19, round), 5);
      issue(0, test_line(poisoned_bank, 19, round), 5, 0, 1);
      wait_cycles(6 + round % 4);
      for (int i = 0; i < 40; i++)
        read_line(test_line(clean_bank, 20, 0), 5);
      wait_responses();
      read_line(test_line(clean_bank, 19, round), 5);
      wait_responses();
      if (last_read_error !== 1'b0)
        fail($sformatf("bank %0d: clean fill pulled right ahead of a poisoned fill of bank %0d reads back with error %b",
                       clean_bank, poisoned_bank, last_read_error));
      read_line(test_line(poisoned_bank, 19, round), 5);
      wait_responses();
    end
    memory.in_order = 0;
    memory_timing(5, 20, 3, 10);
    expect_error_bits(4'b1000, "clean fills beside poisoned ones");

    // Single-bit errors in stored data words and check bytes
    for (int b = 0; b < bank_count; b++) begin
      addr = test_line(b, 13, 5);
      slc_fault_pkg::scope = $sformatf("u_bank%0d", b);
      bit_index = int'($urandom_range(127, 0));
      count_before = slc_fault_pkg::ram256x128_count;
      slc_fault_pkg::ram256x128_write_mask = 128'(1) << bit_index;
      write_line(addr, 2, $urandom);
      wait_fault_taken(count_before, "data");
      read_line(addr, 2);
      expect_error_bits(4'b0001, $sformatf("single-bit error in bank %0d", b));
      read_line(addr, 3);
      expect_error_bits(4'b0001, $sformatf("second read of the single-bit error in bank %0d", b));
      addr = test_line(b, 13, 6);
      count_before = slc_fault_pkg::ram256x64_count;
      slc_fault_pkg::ram256x64_write_mask = 64'(1) << $urandom_range(63, 0);
      write_line(addr, 2, $urandom);
      wait_fault_taken(count_before, "check");
      read_line(addr, 2);
      expect_error_bits(4'b0001, $sformatf("single-bit error in a check byte of bank %0d", b));
    end

    // Every data bit read wrong in turn. A read mask hits the same bit of each data macro
    // of the way's group, which is one bit in each of four words, so every read is
    // corrected and returns the line as written.
    addr = test_line(0, 18, 1);
    write_line(addr, 2, $urandom);
    wait_responses();
    slc_fault_pkg::scope = "u_bank0";
    slc_fault_pkg::keep_masks = 1;
    for (int i = 0; i < 128; i++) begin
      count_before = slc_fault_pkg::ram256x128_count;
      slc_fault_pkg::ram256x128_read_mask = 128'(1) << i;
      read_line(addr, 2);
      wait_responses();
      slc_fault_pkg::ram256x128_read_mask = '0;
      if (slc_fault_pkg::ram256x128_count == count_before)
        fail($sformatf("the read fault on data bit %0d was never taken by a macro", i));
    end
    clear_faults();
    expect_error_bits(4'b0001, "single-bit read errors in every data bit");

    // Double-bit error in a dirty line: error on both beats, poisoned writeback, poisoned refetch
    for (int t = 0; t < 15; t++)
      write_line(test_line(2, 14, t), 3, $urandom);
    wait_responses();
    addr = test_line(2, 14, 15);
    slc_fault_pkg::scope = "u_bank2";
    bit_index = 64 * int'($urandom_range(1, 0)) + int'($urandom_range(62, 0));
    count_before = slc_fault_pkg::ram256x128_count;
    slc_fault_pkg::ram256x128_write_mask = 128'(3) << bit_index;
    write_line(addr, 3, $urandom);
    wait_fault_taken(count_before, "data");
    wait_responses();
    mark_uncorrectable(addr);
    read_line(addr, 3);
    read_line(addr, 4);
    expect_error_bits(4'b0010, "double-bit error");
    evict_line(addr, 40);
    drain();
    if (memory.poison_at(addr) != 2'b01 && memory.poison_at(addr) != 2'b10)
      fail($sformatf("writeback of line %h with an uncorrectable word has poison %b", addr, memory.poison_at(addr)));
    read_line(addr, 3);
    error_allowed = 4'b0010;
    expect_error_bits(4'b1000, "refetch of a poisoned writeback");
    write_line(addr, 3, $urandom);
    read_line(addr, 3);
    drain();

    // Single-bit error in the fill buffer
    slc_fault_pkg::scope = "u_fill_buffer";
    for (int i = 0; i < 4; i++) begin
      addr = test_line(i, 15, 1);
      count_before = slc_fault_pkg::regfile64x64_count;
      slc_fault_pkg::regfile64x64_write_mask = 64'(1) << $urandom_range(31, 0);
      read_line(addr, 1);
      wait_fault_taken(count_before, "fill buffer");
      wait_responses();
      read_line(addr, 1);
      expect_error_bits(4'b0001, "single-bit error in the fill buffer");
    end

    // Single-bit error in the writeback buffer, corrected toward memory
    slc_fault_pkg::scope = "u_writeback_buffer";
    for (int t = 0; t < 16; t++)
      write_line(test_line(1, 16, t), 2, $urandom);
    wait_responses();
    for (int i = 0; i < 4; i++) begin
      count_before = slc_fault_pkg::regfile64x64_count;
      slc_fault_pkg::regfile64x64_write_mask = 64'(1) << $urandom_range(31, 0);
      read_line(test_line(1, 16, 30 + i), 2);
      wait_fault_taken(count_before, "writeback buffer");
      drain();
      error_allowed = 4'b0001;
      check_error_register("single-bit error in the writeback buffer");
      clear_error_register();
    end
    clear_faults();
    final_checks("errors");

    // Tag parity: the way is treated as invalid; only clean lines there, so data stays exact
    for (int t = 0; t < 16; t++)
      read_line(test_line(3, 17, t), 4);
    drain();
    slc_fault_pkg::scope = "u_bank3";
    count_before = slc_fault_pkg::ram64x256_count;
    slc_fault_pkg::ram64x256_write_mask = 256'(1) << $urandom_range(46, 0);
    for (int i = 0; i < 40 && slc_fault_pkg::ram64x256_count == count_before; i++) begin
      read_line(test_line(3, 17, i % 16), 4);
      wait_responses();
    end
    wait_fault_taken(count_before, "tag");
    clear_faults();
    make_fuzzy(3, 17);
    totals_exact = 0;
    for (int t = 0; t < 18; t++)
      read_line(test_line(3, 17, t), 4);
    drain();
    error_expected = 4'b0100;
    check_error_register("tag parity error");
    clear_error_register();
  endtask

  // Waits until memory holds every writeback entry of the bank but the acknowledged one
  task automatic wait_held_entries(input int bank, input int acknowledged, input string why);
    longint unsigned start = cycle;
    for (int i = 0; i < 8; i++)
      while (i != acknowledged && !memory.wr_busy[8 * bank + i]) begin
        @(negedge core_clk);
        if (cycle - start > 1000) begin
          fail($sformatf("bank %0d: writeback entry %0d not at memory 1000 cycles after %s", bank, 8 * bank + i, why));
          return;
        end
      end
  endtask

  // Memory peer resets with one writeback entry acknowledged and every other entry of its
  // bank still waiting for its acknowledge. The acknowledged entry is the last one sent, and
  // only the others may be sent again. Every entry of every bank takes that place in turn.
  // Then a last reset with the slice idle and every writeback acknowledged, after which
  // neither a write flit nor a read command may leave.
  task automatic acknowledged_writebacks();
    int sets [4];
    int write_flits;
    int unsigned read_commands;
    memory_timing(10, 20, 2, 6);

    // An empty set of each bank filled with dirty lines
    for (int k = 0; k < bank_count; k++) begin
      sets[k] = 0;
      while (valid_ways(k, sets[k]) != 0 || set_fuzzy[k][sets[k]])
        sets[k]++;
    end
    for (int t = 0; t < 16; t++)
      for (int k = 0; k < bank_count; k++)
        write_line(test_line(k, sets[k], t, 6), 2, $urandom);
    wait_responses();

    for (int k = 0; k < bank_count; k++) begin
      int set = sets[k];

      // Every writeback entry of the bank taken
      for (int i = 0; i < 8; i++)
        memory.ack_held[8 * k + i] = 1;
      for (int t = 16; t < 24; t++)
        write_line(test_line(k, set, t, 6), 2, $urandom);
      wait_responses();
      wait_held_entries(k, -1, "eight writebacks");

      for (int i = 0; i < 8; i++) begin
        int entry = 8 * k + i;
        int unsigned lines;
        int first;
        longint unsigned start;

        // Entry acknowledged, then taken again by the next writeback
        memory.ack_held[entry] = 0;
        start = cycle;
        while (memory.wr_busy[entry] && cycle - start < 1000)
          @(negedge core_clk);
        if (memory.wr_busy[entry])
          fail($sformatf("bench: memory never acknowledged writeback entry %0d", entry));
        lines = memory.write_lines;
        write_line(test_line(k, set, 24 + i, 6), 2, $urandom);
        wait_responses();
        start = cycle;
        while ((memory.write_lines == lines || memory.wr_busy[entry]) && cycle - start < 1000)
          @(negedge core_clk);
        if (memory.write_lines == lines || memory.write_id_log[$] != 5'(entry)) begin
          fail($sformatf("bank %0d: writeback with only entry %0d free did not reach memory on it", k, entry));
          continue;
        end
        memory.ack_held[entry] = 1;
        wait_cycles(4);

        // Link lost, after which the other seven are sent again
        first = memory.write_id_log.size();
        bounce_memory_link(2 + 3 * i);
        wait_held_entries(k, i, "the memory link came up");
        wait_cycles(10);
        for (int j = first; j < memory.write_id_log.size(); j++)
          if (memory.write_id_log[j] == 5'(entry))
            fail($sformatf("writeback entry %0d sent again after a memory link loss, although memory had acknowledged it", entry));

        // Taken again, so that the next entry is the only free one
        write_line(test_line(k, set, 32 + i, 6), 2, $urandom);
        wait_responses();
        wait_held_entries(k, -1, "the entry was taken again");
      end
      for (int i = 0; i < 8; i++)
        memory.ack_held[8 * k + i] = 0;
      drain();
    end

    // Idle
    write_flits = memory.write_flit_cycles.size();
    read_commands = memory.read_commands;
    bounce_memory_link(20);
    wait_cycles(60);
    if (memory.write_flit_cycles.size() != write_flits || memory.read_commands != read_commands)
      fail($sformatf("memory link lost with the slice idle and every writeback acknowledged: %0d write flits and %0d read commands sent again",
                     memory.write_flit_cycles.size() - write_flits, memory.read_commands - read_commands));
  endtask

  // Each reset alone, in the middle of traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [127:0] out;
    int epochs;
    line_addr_t addr;
    watchdog_cycles = 250000;
    randomize_timing();
    pool_classes = 8;
    pool_random_sets(10);
    pool_tags = 24;
    write_percent = 50;
    stack_percent = 20;

    // Core reset: the queued requests go with the first credits
    for (int i = 0; i < 3; i++) begin
      start_traffic();
      wait_cycles(int'($urandom_range(700, 200)));
      core_reset(int'($urandom_range(20, 2)));
      expect_register(REG_STATUS, 32'h7, "STATUS in the first fabric cycle after core reset");
      wait_cycles(300);
      stop_traffic();
      drain();
      check_counts($sformatf("core reset %0d", i));
      check_credits_whole($sformatf("core reset %0d", i));
    end
    set_target(3, 100);
    fork
      begin
        logic [31:0] unused;
        bit error;
        bit aborted;
        ahb_transfer(0, REG_STATUS, 0, 3'd2, unused, error, aborted);
      end
      begin
        repeat (3) @(posedge fab_clk);
        core_reset(30);
      end
    join
    expect_register(REG_TARGET + 12'(4 * 3), 4096, "TARGET[3] after core reset");
    expect_register(REG_STATUS, 32'h7, "STATUS after core reset");
    expect_register(REG_ERROR, 0, "ERROR after core reset");
    check_counts("idle core reset");

    // Fabric reset in the middle of target writes
    start_traffic();
    for (int i = 0; i < 8; i++) begin
      int c = 8 + i;
      logic [12:0] old_value = 13'(target_model[c]);
      logic [12:0] new_value = 13'($urandom) ^ 13'h1555;
      fork
        begin
          logic [31:0] unused;
          bit error;
          bit aborted;
          ahb_transfer(1, REG_TARGET + 12'(4 * c), 32'(new_value), 3'd2, unused, error, aborted);
        end
        begin
          repeat (int'($urandom_range(10, 0))) @(posedge fab_clk);
          #0.7;
          fab_rst_n = 0;
          repeat (3) @(posedge fab_clk);
          @(negedge fab_clk);
          if (ahb_hreadyout !== 1'b1)
            fail("ahb_hreadyout is not 1 in fabric reset");
          #0.3;
          fab_rst_n = 1;
        end
      join
      // The synchronizer holds the slave in reset for two more cycles, and the read's address
      // phase comes at the first edge after that
      repeat (2) @(posedge fab_clk);
      ahb_read(REG_TARGET + 12'(4 * c), value);
      if (value !== 32'(old_value) && value !== 32'(new_value))
        fail($sformatf("TARGET[%0d] reads %h after a fabric reset in its write, neither %h nor %h", c, value, old_value, new_value));
      target_model[c] = int'(value);
      set_target(c, 4096);
      expect_register(REG_TARGET + 12'(4 * c), 4096, "TARGET after the transfer that follows a fabric reset");
    end
    expect_register(REG_ID, ID_VALUE, "ID after fabric resets");

    // TAP reset with traffic running: the links stay up, IDCODE is selected
    epochs = mesh_epochs;
    tap_instruction(IR_BYPASS);
    tap_trst();
    tap_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("data register after TAP reset reads %h, expected IDCODE %h", out[31:0], IDCODE_VALUE));
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("data register after Test-Logic-Reset reads %h, expected IDCODE %h", out[31:0], IDCODE_VALUE));
    stop_traffic();
    drain();
    if (mesh_epochs != epochs)
      fail("the mesh link went down during a TAP reset");
    check_counts("fabric and TAP resets");

    // TAP reset out of test mode
    set_test_ctrl(2'b01);
    wait_links_down("test_mode set", 40);
    tap_trst();
    wait_cycles(20);
    ahb_read(REG_STATUS, value);
    if (value[3] !== 1'b0)
      fail($sformatf("STATUS reads %h after a TAP reset, test_mode still set", value));
    core_reset();

    // Mesh peer reset, with writes split by idle cycles
    write_gap_max = 6;
    for (int i = 0; i < 4; i++) begin
      start_traffic();
      wait_cycles(int'($urandom_range(400, 100)));
      bounce_mesh_link(int'($urandom_range(40, 1)));
      wait_cycles(int'($urandom_range(200, 20)));
      stop_traffic();
      drain();
      check_credits_whole($sformatf("mesh peer reset %0d", i));
    end
    addr = test_line(2, 33, 9, 5);
    write_gap_min = 30;
    write_gap_max = 30;
    write_line(addr, 1, $urandom);
    while (!beat1_due)
      @(negedge core_clk);
    bounce_mesh_link(5);
    write_gap_min = 0;
    write_gap_max = 2;
    read_line(addr, 1);
    drain();
    check_counts("mesh peer resets");

    // Memory peer reset with fills and writebacks outstanding; acknowledges held back so
    // that writebacks wait unacknowledged at memory
    memory_timing(30, 120, 20, 80);
    start_traffic();
    memory.stall_acks = 1;
    wait_cycles(400);
    while (memory.write_lines == 0 || memory.idle())
      @(negedge core_clk);
    bounce_memory_link(20);
    memory.stall_acks = 0;
    wait_cycles(200);
    stop_traffic();
    drain();
    for (int i = 0; i < 4; i++) begin
      start_traffic();
      wait_cycles(int'($urandom_range(600, 200)));
      while (memory.idle())
        @(negedge core_clk);
      bounce_memory_link(int'($urandom_range(60, 1)));
      wait_cycles(int'($urandom_range(300, 50)));
      stop_traffic();
      drain();
      check_credits_whole($sformatf("memory peer reset %0d", i));
    end

    // Memory peer resets after acknowledged writebacks
    acknowledged_writebacks();
    final_checks("resets");
  endtask

  // AHB registers and the TAP
  task automatic idle_transfer(input logic [1:0] trans);
    @(negedge fab_clk);
    ahb_hsel = 1;
    ahb_htrans = trans;
    ahb_haddr = {ahb_base[31:12], REG_TARGET};
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_idle();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s transfer not answered by a zero-wait OKAY", trans == 2'b01 ? "BUSY" : "IDLE"));
  endtask

  // Every bank counting for one class in one cycle. The mesh brings one flit a cycle, and a
  // bank issues at most every two cycles and never three cycles after its last issue, so
  // reads that arrive one after the other reach the counters apart. What brings them
  // together is a write of the bank's own line ahead of a read, as the read then waits
  // for the write's pull. Banks D, C and B each take such a write, in that order, and then
  // D two reads, C one and B none ahead of its counted read; A (bank 0) takes only its
  // counted read, behind some reads of its own line. In one round of two the counted reads are of class 2
  // against lines of class 1: read misses that evict a line of class 1 in A and C, reads
  // that move a line of class 1 in B and D. In the other they are read misses of class 1
  // that evict lines of class 1, so that each counter sees four increments and four
  // decrements at once. Steps change the number of A's reads and one read of A between
  // the writes and the others. COUNT is read after every round against the model.
  //
  // The counters have no way to make a bank wait. Every round is therefore run a second
  // time on a copy of its sets 24 higher, whose lines belong to class 4 + bank and whose
  // counted reads are of class 4 + bank or 8 + bank, so that no two banks count for one
  // class. With fixed memory latency the two must answer every counted read in the same
  // cycle after the round's start.
  task automatic occupancy_round(input int step, input bit same, input bit apart, output longint unsigned answered [4]);
    int bank_a = 0;
    int bank_b = 1;
    int bank_c = 2;
    int bank_d = 3;
    int middle = step % 2;
    int ahead = step / 2 % 8;
    int shift = apart ? 24 : 0;
    int counted_class [4];
    line_addr_t counted [4];
    longint unsigned start;
    string where;
    for (int b = 0; b < bank_count; b++) begin
      counted_class[b] = apart ? (same ? 4 + b : 8 + b) : (same ? 1 : 2);
      if (same)
        counted[b] = test_line(b, shift + 8 + step % 8, 200 + step, 3);
      else if (b == bank_a || b == bank_c)
        counted[b] = test_line(b, shift + step % 8, 100 + step, 3);
      else
        counted[b] = test_line(b, shift + 16 + step % 8, 0, 3);
    end

    drain();
    while (cycle % 4 != 0)
      @(negedge core_clk);
    start = cycle;
    write_line(test_line(bank_d, 60, 0, 3), 1, $urandom);
    write_line(test_line(bank_c, 60, 0, 3), 1, $urandom);
    write_line(test_line(bank_b, 60, 0, 3), 1, $urandom);
    for (int i = 0; i < middle; i++)
      read_line(test_line(bank_a, 60, 0, 3), 1);
    read_line(test_line(bank_d, 60, 0, 3), 1);
    read_line(test_line(bank_d, 60, 0, 3), 1);
    read_line(counted[bank_b], counted_class[bank_b]);
    read_line(test_line(bank_c, 60, 0, 3), 1);
    read_line(counted[bank_c], counted_class[bank_c]);
    read_line(counted[bank_d], counted_class[bank_d]);
    for (int i = 0; i < ahead; i++)
      read_line(test_line(bank_a, 60, 0, 3), 1);
    read_line(counted[bank_a], counted_class[bank_a]);
    wait_responses();
    for (int b = 0; b < bank_count; b++)
      answered[b] = answered_at[counted[b]] - start;
    where = $sformatf("occupancy step %0d", step);
    if (same)
      where = {where, ", one class evicting itself"};
    if (apart)
      where = {where, ", classes apart"};
    check_counts(where);
  endtask

  task automatic occupancy_burst();
    int fill_min = memory.fill_latency_min;
    int fill_max = memory.fill_latency_max;
    int ack_min = memory.ack_latency_min;
    int ack_max = memory.ack_latency_max;
    int free_max = memory.free_latency_max;
    bit in_order = memory.in_order;
    longint unsigned together [4];
    longint unsigned apart [4];
    int moved = 0;
    memory_timing(4, 4, 2, 2);
    memory.free_latency_max = 0;
    memory.in_order = 1;
    queue_limit = 64;
    max_in_flight = 200;
    answers_timed = 1;

    // Sets 0 to 15 full, half of them dirty, and eight lines in each of sets 16 to 23, all
    // of class 1; the same in sets 24 to 47 for class 4 + bank; one line of class 1 in set
    // 60 for the uncounted reads and writes
    for (int t = 0; t < 16; t++)
      for (int s = 0; s < 16; s++)
        for (int shift = 0; shift <= 24; shift += 24)
          for (int b = 0; b < bank_count; b++)
            if ((s + t) % 2 == 0)
              read_line(test_line(b, shift + s, t, 3), shift == 0 ? 1 : 4 + b);
            else
              write_line(test_line(b, shift + s, t, 3), shift == 0 ? 1 : 4 + b, $urandom);
    for (int t = 0; t < 8; t++)
      for (int s = 16; s < 24; s++)
        for (int shift = 0; shift <= 24; shift += 24)
          for (int b = 0; b < bank_count; b++)
            read_line(test_line(b, shift + s, t, 3), shift == 0 ? 1 : 4 + b);
    for (int b = 0; b < bank_count; b++)
      read_line(test_line(b, 60, 0, 3), 1);
    drain();
    check_counts("occupancy warm-up");

    for (int step = 0; step < 8; step++)
      for (int same = 0; same < 2; same++) begin
        occupancy_round(step, same, 0, together);
        occupancy_round(step, same, 1, apart);
        for (int b = 0; b < bank_count; b++)
          if (together[b] != apart[b]) begin
            moved++;
            fail($sformatf("occupancy step %0d, %0s: bank %0d answers its counted read %0d cycles after the start with one class, %0d with classes apart",
                           step, same ? "one class evicting itself" : "classes 2 over 1", b, together[b], apart[b]));
          end
      end
    $display("occupancy: 16 rounds with one class against their copies with classes apart, %0d counted reads answered in other cycles", moved);

    answers_timed = 0;
    answered_at.delete();
    memory_timing(fill_min, fill_max, ack_min, ack_max);
    memory.free_latency_max = free_max;
    memory.in_order = in_order;
    queue_limit = 4;
    max_in_flight = 64;
  endtask

  // Core registers answer ERROR in test mode, as in core reset, since their clocks are
  // stopped; ID still answers OKAY at once
  task automatic ahb_in_test_mode();
    logic [31:0] value;
    bit error;
    bit aborted;
    logic [11:0] offsets [3] = '{REG_STATUS, REG_COUNT, REG_TARGET};
    set_test_ctrl(2'b01);
    wait_links_down("test_mode set", 40);
    wait_cycles(20);
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE || ahb_last_waits != 0)
      fail($sformatf("ID in test mode reads %h after %0d wait states, expected %h with none", value, ahb_last_waits, ID_VALUE));

    // A transfer that never ends holds the bus until test_mode is cleared, so the others are skipped
    foreach (offsets[i]) begin
      bit write = offsets[i] == REG_TARGET;
      ahb_last_waits = -1;
      ahb_transfer(write, offsets[i], 32'h0000_0123, 3'd2, value, error, aborted);
      if (ahb_last_waits >= 0)
        $display("AHB %0s of core register %h in test mode: %0s after %0d wait states", write ? "write" : "read", offsets[i],
                 error ? "ERROR" : "OKAY", ahb_last_waits);
      if (!error || ahb_last_waits < 0 || ahb_last_waits > 16)
        fail($sformatf("AHB %0s of core register %h in test mode: %0s; a core register that cannot answer must end the transfer with the two-cycle ERROR within 16 wait states",
                       write ? "write" : "read", offsets[i],
                       ahb_last_waits < 0 ? "no end within 100 wait states" : $sformatf("%s after %0d wait states", error ? "ERROR" : "OKAY", ahb_last_waits)));
      if (ahb_last_waits < 0)
        break;
    end

    // Back in functional mode
    set_test_ctrl(2'b00);
    wait_cycles(20);
    while (ahb_hreadyout !== 1'b1 && cycle < test_mode_cleared_cycle + 200)
      @(negedge fab_clk);
    ahb_read(REG_STATUS, value);
    if (value[4:3] !== 2'b00 || value[0] !== 1'b1)
      fail($sformatf("STATUS reads %h once test_mode is cleared, expected walk done with test_mode and bist_mode 0", value));
    core_reset();
    expect_register(REG_STATUS, 32'h7, "STATUS after test mode and core reset");
    expect_register(REG_TARGET, 4096, "TARGET[0] after test mode and core reset");
  endtask

  // From Run-Test/Idle: an instruction scan, then straight from Update-IR into a data scan
  // of the new instruction's register, back to Run-Test/Idle. TCK may stop low in Update-IR.
  task automatic tap_ir_then_dr(input logic [3:0] code, input int length, input logic [127:0] in,
                                input int stop_cycles, output logic [127:0] out);
    logic [127:0] tms = 0;
    logic [127:0] tdi = 0;
    logic [127:0] tdo;
    int head = 12;
    tms[0] = 1;
    tms[1] = 1;
    for (int i = 0; i < 4; i++)
      tdi[4 + i] = code[i];
    tms[7] = 1;
    tms[8] = 1;
    tms[9] = 1;
    for (int i = 0; i < length; i++)
      tdi[head + i] = in[i];
    tms[head + length - 1] = 1;
    tms[head + length] = 1;
    fork
      tap_sequence(0, head + length + 2, tms, tdi, tdo);
      if (stop_cycles > 0) begin
        wait (tap_state == TAP_UPDATE_IR);
        tck_stopped = 1;
        @(negedge jtag_tck);
        wait_cycles(stop_cycles);
        tck_stopped = 0;
      end
    join
    if (tdo[7:4] !== 4'b0101)
      fail($sformatf("instruction register captures %b, expected 0101", tdo[7:4]));
    out = (tdo >> head) & ((128'(1) << length) - 1);
    if (tap_state != TAP_IDLE)
      fail("TAP state machine of the bench lost");
  endtask

  // IEEE 1149.1 updates the instruction and data registers on the falling edge of TCK in
  // Update-IR and Update-DR. mesh_up falls with bist_mode, within the 4 core cycles of the
  // control synchronizers and one of the link register after that edge.
  task automatic tap_update_edges();
    logic [127:0] out;
    real periods [3] = '{20.0, 40.0, 80.0};
    real delay;
    foreach (periods[i]) begin
      tck_half_ns = periods[i] / 2.0;
      mesh_up_fall_time = 0;
      set_test_ctrl(2'b10);
      wait_links_down("bist_mode set", 200);
      delay = (mesh_up_fall_time - update_dr_fall_time) / core_period_ns;
      $display("TCK period %0.0f ns: mesh_up falls %0.2f core cycles after the falling edge of TCK in Update-DR", periods[i], delay);
      if (mesh_up_fall_time <= update_dr_fall_time || delay > 6.0)
        fail($sformatf("TCK period %0.0f ns: mesh_up falls %0.2f core cycles after the falling edge of TCK in Update-DR, expected within 6; TEST_CTRL must update on that edge",
                       periods[i], delay));
      leave_bist("bist_mode cleared");
    end
    tck_half_ns = 10.0;

    // TCK stopped low in Update-DR
    tap_instruction(IR_TEST_CTRL);
    bist_mode_set = 1;
    mesh_up_fall_time = 0;
    fork
      tap_dr(2, 128'b10, out);
      begin
        realtime fall;
        wait (tap_state == TAP_UPDATE_DR);
        tck_stopped = 1;
        @(negedge jtag_tck);
        fall = $realtime;
        wait_cycles(100);
        if (mesh_up !== 1'b0)
          fail("TCK stopped low in Update-DR: mesh_up still 1 after 100 core cycles; TEST_CTRL must update on the falling edge of TCK in Update-DR");
        else if (mesh_up_fall_time <= fall || (mesh_up_fall_time - fall) / core_period_ns > 6.0)
          fail($sformatf("TCK stopped low in Update-DR: mesh_up falls %0.2f core cycles after the falling edge, expected within 6",
                         (mesh_up_fall_time - fall) / core_period_ns));
        tck_stopped = 0;
      end
    join
    leave_bist("bist_mode cleared");

    // A data scan straight after Update-IR reaches the new instruction's register
    tap_ir_then_dr(IR_IDCODE, 32, 128'h0, 50, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("data scan straight after Update-IR (TCK stopped there) reads %h, expected IDCODE %h; the instruction must update on the falling edge of TCK in Update-IR",
                     out[31:0], IDCODE_VALUE));
    tap_ir_then_dr(IR_TEST_CTRL, 2, 128'h0, 0, out);
    if (out[1:0] !== 2'b00)
      fail($sformatf("data scan straight after Update-IR reads %b, expected TEST_CTRL's 00; the instruction must update on the falling edge of TCK in Update-IR",
                     out[1:0]));
    tap_instruction(IR_IDCODE);
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [127:0] out;
    logic [3:0] captured;
    int waits;
    watchdog_cycles = 100000;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    if (ahb_last_waits != 0)
      fail($sformatf("ID read took %0d wait states", ahb_last_waits));
    expect_register(REG_STATUS, 32'h7, "STATUS");
    expect_register(REG_ERROR, 0, "ERROR");
    expect_register(REG_OVER, 0, "OVER");
    for (int c = 0; c < class_count; c++) begin
      expect_register(REG_TARGET + 12'(4 * c), 4096, $sformatf("TARGET[%0d]", c));
      expect_register(REG_COUNT + 12'(4 * c), 0, $sformatf("COUNT[%0d]", c));
    end
    ahb_read(REG_STATUS, value);
    if (ahb_last_waits < 2 || ahb_last_waits > 20)
      fail($sformatf("STATUS read took %0d wait states, about 8 expected", ahb_last_waits));

    // TARGET holds 13 bits; read-only registers ignore writes
    for (int c = 0; c < class_count; c++) begin
      logic [31:0] random = $urandom;
      ahb_write(REG_TARGET + 12'(4 * c), random);
      expect_register(REG_TARGET + 12'(4 * c), random & 32'h1FFF, $sformatf("TARGET[%0d]", c));
      target_model[c] = int'(random & 32'h1FFF);
    end
    for (int c = 0; c < class_count; c++)
      set_target(c, 4096);
    begin
      logic [31:0] unused;
      bit error;
      bit aborted;
      ahb_transfer(1, REG_ID, 32'h0, 3'd2, unused, error, aborted);
      ahb_transfer(1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, unused, error, aborted);
      ahb_transfer(1, REG_COUNT + 12'h8, 32'h55, 3'd2, unused, error, aborted);
      ahb_transfer(1, REG_OVER, 32'hFFFF, 3'd2, unused, error, aborted);
    end
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'h7, "STATUS after a write");
    expect_register(REG_COUNT + 12'h8, 0, "COUNT[2] after a write");
    expect_register(REG_OVER, 0, "OVER after a write");

    // ERROR responses: size, alignment, holes
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_expect_error(0, REG_STATUS, 3'(size), "bad size");
        ahb_expect_error(1, REG_TARGET + 12'h4, 3'(size), "bad size");
      end
    ahb_expect_error(0, REG_ID, 3'd1, "bad size");
    expect_register(REG_TARGET + 12'h4, 4096, "TARGET[1] after writes with a bad size");
    ahb_expect_error(0, 12'h102, 3'd2, "misaligned");
    ahb_expect_error(1, 12'h105, 3'd2, "misaligned");
    ahb_expect_error(0, 12'h001, 3'd2, "misaligned");
    begin
      logic [11:0] holes [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h140, 12'h17C, 12'h1C4, 12'h1C8, 12'h200, 12'h800, 12'hFFC};
      foreach (holes[i]) begin
        ahb_expect_error(0, holes[i], 3'd2, "no register");
        ahb_expect_error(1, holes[i], 3'd2, "no register");
      end
    end
    expect_register(REG_TARGET, 4096, "TARGET[0] after writes to holes");

    // IDLE and BUSY, and a transfer not taken while the bus is not ready
    idle_transfer(2'b00);
    idle_transfer(2'b01);
    @(negedge fab_clk);
    hready_hold = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = {ahb_base[31:12], REG_TARGET + 12'h14};
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_idle();
    ahb_hwdata = 32'h5;
    @(negedge fab_clk);
    hready_hold = 0;
    expect_register(REG_TARGET + 12'h14, 4096, "TARGET[5] after a transfer with ahb_hready 0");
    ahb_base = 32'h0000_0000;
    expect_register(REG_ID, ID_VALUE, "ID at another base");
    ahb_base = 32'hFFFF_F000;
    expect_register(REG_TARGET + 12'h14, 4096, "TARGET[5] at another base");

    // COUNT and OVER follow ownership and targets
    for (int i = 0; i < 3; i++)
      read_line(test_line(i, 4, 1), 2);
    for (int i = 0; i < 2; i++)
      read_line(test_line(i, 5, 1), 7);
    drain();
    check_counts("counts");
    set_target(2, 1);
    check_counts("class 2 over target");
    expect_register(REG_OVER, 32'h4, "OVER with TARGET[2] = 1");
    set_target(2, 3);
    expect_register(REG_OVER, 32'h0, "OVER with TARGET[2] = 3");
    set_target(7, 0);
    expect_register(REG_OVER, 32'h80, "OVER with TARGET[7] = 0");
    read_line(test_line(0, 4, 1), 7);
    drain();
    check_counts("ownership moved to class 7");
    set_target(2, 4096);
    set_target(7, 4096);
    occupancy_burst();

    // Core registers answer ERROR during core reset, ID does not
    core_reset_assert();
    wait_cycles(10);
    ahb_expect_error(0, REG_STATUS, 3'd2, "core in reset");
    ahb_expect_error(1, REG_TARGET, 3'd2, "core in reset");
    ahb_expect_error(0, REG_COUNT, 3'd2, "core in reset");
    expect_register(REG_ID, ID_VALUE, "ID during core reset");
    model_cache_lost(1);
    core_reset_release();
    expect_register(REG_STATUS, 32'h7, "STATUS after core reset");
    check_counts("after core reset");

    // TAP: instruction capture, IDCODE, BYPASS, unused codes, TEST_CTRL capture
    tap_trst();
    tap_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after TAP reset reads %h", out[31:0]));
    tap_ir(IR_IDCODE, captured);
    tap_dr(40, 128'hA5, out);
    if (out[31:0] !== IDCODE_VALUE || out[39:32] !== 8'hA5)
      fail($sformatf("IDCODE scan of 40 bits reads %h", out[39:0]));
    begin
      logic [3:0] codes [4] = '{IR_BYPASS, 4'b0000, 4'b0111, 4'b1010};
      foreach (codes[i]) begin
        logic [127:0] pattern = {$urandom, $urandom, $urandom, $urandom};
        tap_ir(codes[i], captured);
        tap_dr(33, pattern, out);
        if (out[0] !== 1'b0 || out[32:1] !== pattern[31:0])
          fail($sformatf("instruction %b is not a one-bit bypass: %h for %h", codes[i], out[32:0], pattern[32:0]));
      end
    end
    tap_paused_scans();
    tap_ir(IR_TEST_CTRL, captured);
    tap_dr(2, 0, out);
    if (out[1:0] !== 2'b00)
      fail($sformatf("TEST_CTRL captures %b, expected 00", out[1:0]));
    tap_ir(IR_BIST_STATUS, captured);
    tap_dr(104, 0, out);
    if (out[103:0] !== '0)
      fail($sformatf("BIST_STATUS reads %h before any BIST run", out[103:0]));
    tap_instruction(IR_IDCODE);
    final_checks("regs");

    // Core registers in test mode, then the TAP's update edges
    ahb_in_test_mode();
    final_checks("core registers in test mode");
    tap_update_edges();
    final_checks("TAP update edges");
  endtask

  // Memory BIST through the TAP, then functional traffic after the walk
  task automatic run_bist(output logic [103:0] status);
    longint unsigned start = cycle;
    bist_start();
    status = 0;
    while (!status[0]) begin
      bist_status(status);
      if (cycle - start > 20000) begin
        fail("BIST not done after 20,000 cycles");
        return;
      end
    end
    $display("BIST done within %0d cycles", cycle - start);
  endtask

  task automatic leave_bist(input string why);
    longint unsigned start;
    set_test_ctrl(2'b00);
    start = cycle;
    wait_links_up(why, 120);
    $display("links up %0d cycles after bist_mode was cleared", cycle - start);
    model_cache_lost(0);
  endtask

  task automatic test_bist();
    logic [103:0] status;
    logic [31:0] value;
    watchdog_cycles = 150000;
    randomize_timing();
    pool_random_sets(8);

    // Dirty lines before, lost with the macros' contents
    random_requests(200);
    drain();
    set_test_ctrl(2'b10);
    wait_links_down("bist_mode set", 40);
    ahb_read(REG_STATUS, value);
    if (value[4:1] !== 4'b1000)
      fail($sformatf("STATUS reads %h in BIST mode", value));
    run_bist(status);
    if (status[1] !== 1'b0 || status[103:2] !== '0)
      fail($sformatf("BIST reports fails: any %b, flags %h", status[1], status[103:2]));
    leave_bist("the end of BIST");
    expect_register(REG_STATUS, 32'h7, "STATUS after BIST");
    check_counts("after BIST");
    random_requests(300);
    drain();
    check_counts("traffic after BIST");

    // Every macro of one bank reads one bit wrong; each is flagged, in its bank alone
    for (int k = 0; k < bank_count; k++) begin
      set_test_ctrl(2'b10);
      wait_links_down("bist_mode set", 40);
      slc_fault_pkg::scope = $sformatf("u_bank%0d", k);
      slc_fault_pkg::keep_masks = 1;
      slc_fault_pkg::ram256x128_read_mask = 128'h1;
      slc_fault_pkg::ram256x64_read_mask = 64'h1;
      slc_fault_pkg::ram64x256_read_mask = 256'h1;
      run_bist(status);
      clear_faults();
      if (status[1] !== 1'b1)
        fail($sformatf("BIST misses the macros of bank %0d that read one bit wrong", k));
      if (status[2 + 23 * k +: 23] !== 23'h7F_FFFF || (status[103:2] & ~(102'h7F_FFFF << (23 * k))) !== '0)
        fail($sformatf("BIST fail flags %h, expected every flag of bank %0d alone", status[103:2], k));
      leave_bist("the end of BIST");
    end
    random_requests(200);
    drain();

    // The same for the macros of the fill buffer, flags 92 to 96
    set_test_ctrl(2'b10);
    wait_links_down("bist_mode set", 40);
    slc_fault_pkg::scope = "u_fill_buffer";
    slc_fault_pkg::keep_masks = 1;
    slc_fault_pkg::regfile64x64_read_mask = 64'h1;
    run_bist(status);
    clear_faults();
    if (status[1] !== 1'b1 || status[2 + 92 +: 5] !== 5'h1F || (status[103:2] & ~(102'h1F << 92)) !== '0)
      fail($sformatf("BIST fail flags %h, expected every flag of the fill buffer alone", status[103:2]));
    leave_bist("the end of BIST");

    // And of the writeback buffer, flags 97 to 101
    set_test_ctrl(2'b10);
    wait_links_down("bist_mode set", 40);
    slc_fault_pkg::scope = "u_writeback_buffer";
    slc_fault_pkg::keep_masks = 1;
    slc_fault_pkg::regfile64x64_read_mask = 64'h8000_0000_0000_0000;
    run_bist(status);
    clear_faults();
    if (status[1] !== 1'b1 || status[2 + 97 +: 5] !== 5'h1F || (status[103:2] & ~(102'h1F << 97)) !== '0)
      fail($sformatf("BIST fail flags %h, expected every flag of the writeback buffer alone", status[103:2]));
    leave_bist("the end of BIST");

    // TAP reset stops BIST at once
    set_test_ctrl(2'b10);
    wait_links_down("bist_mode set", 40);
    bist_start();
    wait_cycles(500);
    tap_trst();
    wait_links_up("a TAP reset during BIST", 150);
    model_cache_lost(0);
    bist_status(status);
    if (status !== '0)
      fail($sformatf("BIST_STATUS reads %h after a TAP reset", status));
    tap_instruction(IR_IDCODE);
    random_requests(300);
    final_checks("bist");
  endtask

  // Full-rate scan shift with random data, then core reset and traffic
  longint unsigned scan_edges [$];
  bit scan_drive = 0;

  always @(posedge scan_clk)
    if (scan_drive)
      scan_edges.push_back(cycle);

  always @(negedge scan_clk)
    if (scan_drive && scan_en === 1'b1)
      scan_in <= {$urandom}[28:0];

  task automatic check_shift_pulses(input string where, input int from);
    for (int i = from + 1; i < scan_edges.size(); i++)
      if (scan_edges[i] - scan_edges[i - 1] != 4) begin
        fail($sformatf("%s: scan_clk pulses %0d cycles apart, expected 4", where, scan_edges[i] - scan_edges[i - 1]));
        return;
      end
  endtask

  task automatic test_shift();
    longint unsigned start;
    int first;
    watchdog_cycles = 60000;
    random_requests(100);
    drain();

    set_test_ctrl(2'b01);
    // The design's own assertions describe functional operation. In test mode the groups' clocks
    // pulse in different slots and the chains carry scan data, so they are off until the reset.
    $assertoff(0, dut);
    wait_links_down("test_mode set", 40);
    checks_on = 0;
    wait_cycles(10);
    scan_drive = 1;
    scan_edges.delete();
    #(0.3 * core_period_ns);
    scan_en = 1;
    start = cycle;
    wait_cycles(1600);
    if (scan_edges.size() < 395 || scan_edges.size() > 401)
      fail($sformatf("%0d scan_clk pulses in 1,600 cycles of shift, expected 400", scan_edges.size()));
    else if (scan_edges[0] - start > 12)
      fail($sformatf("shift starts %0d cycles after scan_en rises", scan_edges[0] - start));
    check_shift_pulses("shift", 0);

    // Capture, then shift again
    scan_en = 0;
    wait_cycles(40);
    first = scan_edges.size();
    wait_cycles(100);
    if (scan_edges.size() != first)
      fail($sformatf("%0d scan_clk pulses after capture with scan_en 0", scan_edges.size() - first));
    scan_en = 1;
    wait_cycles(12);
    first = scan_edges.size();
    wait_cycles(800);
    if (scan_edges.size() - first < 195)
      fail($sformatf("%0d scan_clk pulses in 800 cycles of the second shift", scan_edges.size() - first));
    check_shift_pulses("second shift", first);

    // Test mode cleared in the middle of shifting; the shift pulses stop
    set_test_ctrl(2'b00);
    wait_cycles(20);
    first = scan_edges.size();
    wait_cycles(40);
    if (scan_edges.size() != first)
      fail($sformatf("%0d scan_clk pulses after test_mode was cleared", scan_edges.size() - first));
    scan_en = 0;
    scan_in = 0;
    scan_drive = 0;
    wait_cycles(20);

    // The core state is arbitrary after shifting, so the checks resume in core reset
    core_reset_assert();
    wait_cycles(10);
    $asserton(0, dut);
    checks_on = 1;
    model_cache_lost(1);
    wait_cycles(5);
    core_reset_release();
    random_requests(300);
    final_checks("after shift");
  endtask

  // scan_en changed inside the tester's window, 0 to 1.6 ns after a scan_clk pulse. The slice
  // acts on a change at one frame end, so every time in the window gives the same number of
  // shift pulses before capture, and the same first pulse after a rise. No pulses run in
  // hold, so the rise is timed from a frame edge counted on from the last shift pulse.
  realtime scan_rise_times [$];

  always @(posedge scan_clk)
    if (scan_drive)
      scan_rise_times.push_back($realtime);

  function automatic int scan_rises_after(input realtime t);
    int n = 0;
    foreach (scan_rise_times[i])
      if (scan_rise_times[i] > t + 0.0005)
        n++;
    return n;
  endfunction

  task automatic test_scan();
    realtime offsets_ns [6] = '{0.001, 0.5, 0.95, 1.05, 1.3, 1.55};
    int pulses_after_fall [6];
    int first_pulse_after_rise [6];
    realtime launch;
    realtime reference;
    longint unsigned start;
    watchdog_cycles = cycle + 40000;
    random_requests(100);
    drain();

    set_test_ctrl(2'b01);
    $assertoff(0, dut);
    wait_links_down("test_mode set", 40);
    checks_on = 0;
    wait_cycles(10);
    scan_drive = 1;
    scan_rise_times.delete();
    #(0.3 * core_period_ns);
    scan_en = 1;

    foreach (offsets_ns[i]) begin
      // Shift running
      start = cycle;
      while (scan_rise_times.size() < 8 && cycle - start < 100)
        @(negedge core_clk);
      if (scan_rise_times.size() < 8) begin
        fail($sformatf("scan_en %0d ps: shift does not start", int'(offsets_ns[i] * 1000)));
        break;
      end

      // Fall after the pulse that launches it
      @(posedge scan_clk);
      launch = $realtime;
      #(offsets_ns[i]);
      scan_en = 0;
      wait_cycles(40);
      pulses_after_fall[i] = scan_rises_after(launch);

      // Rise at a frame edge twelve frames after the last shift pulse
      reference = scan_rise_times[scan_rise_times.size() - 1] + 48.0 * core_period_ns;
      #(reference - $realtime);
      #(offsets_ns[i]);
      scan_en = 1;
      start = cycle;
      while (scan_rises_after(reference) == 0 && cycle - start < 40)
        @(negedge core_clk);
      if (scan_rises_after(reference) == 0) begin
        fail($sformatf("scan_en %0d ps: no scan_clk pulse within 40 cycles of its rise", int'(offsets_ns[i] * 1000)));
        break;
      end
      first_pulse_after_rise[i] = int'((scan_rise_times[scan_rise_times.size() - 1] - reference) / core_period_ns);
      $display("scan_en %0d ps after a frame edge: %0d shift pulses after the fall, first pulse %0d cycles after the edge of the rise",
               int'(offsets_ns[i] * 1000), pulses_after_fall[i], first_pulse_after_rise[i]);
      scan_rise_times.delete();
    end
    foreach (offsets_ns[i])
      if (pulses_after_fall[i] != pulses_after_fall[0] || first_pulse_after_rise[i] != first_pulse_after_rise[0])
        fail($sformatf("scan_en %0d ps after a frame edge gives %0d shift pulses after its fall and the first pulse %0d cycles after its rise, %0d ps gives %0d and %0d; a change inside the tester's window must act at the same frame end",
                       int'(offsets_ns[i] * 1000), pulses_after_fall[i], first_pulse_after_rise[i],
                       int'(offsets_ns[0] * 1000), pulses_after_fall[0], first_pulse_after_rise[0]));

    // Back to functional mode through core reset
    scan_en = 0;
    wait_cycles(40);
    set_test_ctrl(2'b00);
    scan_in = 0;
    scan_drive = 0;
    wait_cycles(20);
    core_reset_assert();
    wait_cycles(10);
    $asserton(0, dut);
    checks_on = 1;
    model_cache_lost(1);
    wait_cycles(5);
    core_reset_release();
    random_requests(100);
    final_checks("scan");
  endtask

  //--------------------------------------------------------------------------
  // Power-on and the choice of run
  //--------------------------------------------------------------------------

  task automatic power_on();
    core_rst_n = 0;
    fab_rst_n = 0;
    jtag_trst_n = 0;
    repeat (60) @(posedge core_clk);
    checks_on = 1;
    repeat (40) @(posedge core_clk);
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    #0.9;
    fab_rst_n = 1;
    tap_state = TAP_RESET;
    #(0.43 * core_period_ns);
    core_rst_n = 1;
    wait_links_up("power-on reset");
    tap_move(0);
    tap_checks = 1;
  endtask

  string test_name = "";
  bit    bench_ready = 0;
  bit    test_known = 0;
  bit    test_done = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    power_on();
    bench_ready = 1;
    wait_cycles(1);
    if (!test_known) begin
      fail({"no run named ", test_name});
      finish_run();
    end
    wait (test_done);
    $display("%s: %0d requests, %0d reads and %0d writes answered, %0d hits, %0d reads with error, %0d cycles",
             test_name, requests_sent, reads_done, writes_done, hits_done, errors_seen, cycle);
    finish_run();
  end

  // One process a run
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_known = 1;
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "peak") begin
      test_known = 1;
      test_peak();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "latency") begin
      test_known = 1;
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "shift") begin
      test_known = 1;
      test_shift();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stream") begin
      test_known = 1;
      test_stream();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_known = 1;
      test_random();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hazards") begin
      test_known = 1;
      test_hazards();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "buffers") begin
      test_known = 1;
      test_buffers();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      test_known = 1;
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_known = 1;
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "regs") begin
      test_known = 1;
      test_regs();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      test_known = 1;
      test_bist();
      test_scan();
      test_done = 1;
    end
  end

endmodule
