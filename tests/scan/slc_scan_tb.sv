// Scan shift bench of the slice
`timescale 1ns/1ps
module slc_scan_tb;

  localparam int CHAINS = 29;
  localparam int TOP_CHAINS = 13;
  localparam int GROUPS = 5;
  localparam int MARGIN_FRAMES = 32;
  localparam int CLOCK_FRAMES = 64;
  localparam int SECOND_FRAMES = 9;
  localparam int START_FRAMES = 3;
  localparam int LINK_UP_CYCLES = 80;
  localparam logic [3:0] IR_TEST_CTRL = 4'b0010;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  // Mesh port
  logic         mesh_req_valid = 1'b0;
  logic         mesh_req_opcode = 1'b0;
  logic [45:0]  mesh_req_addr = '0;
  logic [3:0]   mesh_req_class = '0;
  logic [7:0]   mesh_req_txid = '0;
  logic         mesh_req_beat = 1'b0;
  logic [255:0] mesh_req_data = '0;
  logic         mesh_req_credit;
  logic         mesh_rsp_valid;
  logic         mesh_rsp_opcode;
  logic [7:0]   mesh_rsp_txid;
  logic         mesh_rsp_beat;
  logic         mesh_rsp_error;
  logic [255:0] mesh_rsp_data;
  logic         mesh_rsp_credit = 1'b0;
  logic         mesh_up;
  logic         mesh_peer_up = 1'b1;

  // Memory port
  logic         mem_rd_valid;
  logic [45:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_rd_credit = 1'b0;
  logic         mem_wr_valid;
  logic [45:0]  mem_wr_addr;
  logic [4:0]   mem_wr_id;
  logic         mem_wr_beat;
  logic         mem_wr_poison;
  logic [255:0] mem_wr_data;
  logic         mem_wr_credit = 1'b0;
  logic         mem_fill_valid = 1'b0;
  logic [4:0]   mem_fill_id = '0;
  logic         mem_fill_beat = 1'b0;
  logic         mem_fill_error = 1'b0;
  logic [255:0] mem_fill_data = '0;
  logic         mem_fill_credit;
  logic         mem_ack_valid = 1'b0;
  logic [4:0]   mem_ack_id = '0;
  logic         mem_ack_credit;
  logic         mem_up;
  logic         mem_peer_up = 1'b1;

  // AHB-Lite, idle
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // TAP and scan
  logic         jtag_tck;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic         scan_en = 1'b0;
  logic [28:0]  scan_in = '0;
  logic [28:0]  scan_out;
  logic         scan_clk;

  slc_tap_driver tap (.*);

  slc_slice dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // Chain description
  // One line a chain gives its index, phase, length, scan-in bit and scan-out bit, such as
  // "13 0 1825 scan_in[13] scan_out[13]". Blank lines and lines starting with # are skipped.
  bit use_chains;
  int chain_phase [CHAINS];
  int chain_length [CHAINS];
  int chain_in [CHAINS];
  int chain_out [CHAINS];
  int longest_chain = 0;

  function automatic int chain_group(input int chain);
    return (chain < TOP_CHAINS) ? 0 : 1 + (chain - TOP_CHAINS) / 4;
  endfunction

  function automatic int group_phase(input int group);
    return (group == 0) ? 0 : group - 1;
  endfunction

  // Frames from scan_in to scan_out. A bank chain enters and leaves through registers of the
  // top on phase 0. Bank k > 0 shifts later in the same frame, so its first register takes the
  // bit that the top's input register took in slot 0, and the chain is one frame shorter than
  // its length. Bank 0 shifts at the same edge as the top, so its chains are not.
  function automatic int chain_latency(input int chain);
    return (chain_phase[chain] > 0) ? chain_length[chain] - 1 : chain_length[chain];
  endfunction

  task automatic read_chains(input string path);
    int    file;
    int    line_number = 0;
    int    fields;
    int    chain;
    int    phase;
    int    length;
    int    in_bit;
    int    out_bit;
    string line;
    bit    seen [CHAINS];
    bit    in_used [CHAINS];
    bit    out_used [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "chain description %s cannot be read", path);
    end
    while ($fgets(line, file) != 0) begin
      line_number++;
      fields = $sscanf(line, "%d %d %d scan_in[%d] scan_out[%d]", chain, phase, length, in_bit, out_bit);
      if (fields <= 0) begin
        string word;
        if ($sscanf(line, "%s", word) <= 0 || word.substr(0, 0) == "#") begin
          continue;
        end
      end
      if (fields != 5) begin
        $fatal(1, "%s:%0d: line not understood: %s", path, line_number, line);
      end
      if (chain < 0 || chain >= CHAINS || seen[chain]) begin
        $fatal(1, "%s:%0d: chain %0d is out of range or named twice", path, line_number, chain);
      end
      if (phase != group_phase(chain_group(chain))) begin
        $fatal(1, "%s:%0d: chain %0d has phase %0d, not %0d", path, line_number, chain, phase,
               group_phase(chain_group(chain)));
      end
      if (length < 1 || in_bit < 0 || in_bit >= CHAINS || out_bit < 0 || out_bit >= CHAINS
          || in_used[in_bit] || out_used[out_bit]) begin
        $fatal(1, "%s:%0d: chain %0d has a bad length or port bit", path, line_number, chain);
      end
      seen[chain] = 1'b1;
      in_used[in_bit] = 1'b1;
      out_used[out_bit] = 1'b1;
      chain_phase[chain] = phase;
      chain_length[chain] = length;
      chain_in[chain] = in_bit;
      chain_out[chain] = out_bit;
      if (length > longest_chain) begin
        longest_chain = length;
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $fatal(1, "%s: chain %0d is missing", path, c);
      end
    end
  endtask

  // Cycle count and samples
  // The count steps on the falling edge, so it is stable at every rising clock edge. Pins are
  // sampled a quarter period before each rising edge, and a sample carries that edge's count.
  int                cycle = 0;
  logic [CHAINS-1:0] in_sample;
  logic [CHAINS-1:0] out_sample;
  logic [CHAINS-1:0] out_history [int];
  bit                sampling = 1'b0;

  always @(negedge core_clk) begin
    cycle++;
  end

  always @(posedge core_clk) begin
    #0.75;
    in_sample = scan_in;
    out_sample = scan_out;
    if (sampling) begin
      out_history[cycle] = scan_out;
    end
  end

  // Group clocks
  // The top's phase is scan_clk at the pin, and bank k's is the clock pin of its partition.
  typedef struct {
    int                cycle;
    logic [CHAINS-1:0] in_bits;
    logic [CHAINS-1:0] out_bits;
  } pulse_t;

  logic [GROUPS-1:0] group_clk;
  pulse_t            pulses [GROUPS][$];
  string             group_names [GROUPS] = '{"top", "bank0", "bank1", "bank2", "bank3"};

  assign group_clk = {dut.u_bank3.clk, dut.u_bank2.clk, dut.u_bank1.clk, dut.u_bank0.clk, scan_clk};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always @(posedge group_clk[g]) begin
      if (group_clk[g] === 1'b1) begin
        pulses[g].push_back('{cycle: cycle, in_bits: in_sample, out_bits: out_sample});
      end
    end
  end

  // Unknown clocks, and scan_clk in functional mode, each reported at its first sample. Outside
  // test mode scan_out follows the last register of each chain and carries no meaning, so only
  // scan_clk is checked there.
  bit functional_check = 1'b0;
  bit clock_check = 1'b0;
  int functional_faults = 0;
  int clock_faults = 0;

  always @(core_clk) begin
    #0.25;
    if (clock_check && $isunknown(group_clk)) begin
      if (clock_faults == 0) begin
        fail($sformatf("group clocks %b unknown at cycle %0d", group_clk, cycle));
      end
      clock_faults++;
    end
    if (functional_check && scan_clk !== 1'b0) begin
      if (functional_faults == 0) begin
        fail($sformatf("functional mode: scan_clk %b at cycle %0d", scan_clk, cycle));
      end
      functional_faults++;
    end
  end

  // Tester side of shift
  // scan_in is launched once a frame, a quarter period after scan_clk rises.
  bit drive_pattern = 1'b0;
  int pattern_seed = 32'h5ca9_0001;

  always @(posedge scan_clk) begin
    if (drive_pattern) begin
      #0.25;
      scan_in = $random(pattern_seed);
    end
  end

  // Checks of one scan burst
  // Shift frames begin at scan_clk pulses four cycles apart. Bank k pulses once in slot k of
  // each frame. After the last frame each bank gets two capture pulses in consecutive cycles,
  // and no group pulses again before the next burst.
  int capture_cycle;

  task automatic check_burst(input string name, input int rise_cycle, input int fall_cycle, input int end_cycle,
                             input int frames_min, input bit compare_chains);
    int frames [$];
    int shift_count [GROUPS];
    int capture [$];
    int last_frame;

    capture_cycle = -1;
    for (int i = 0; i < pulses[0].size(); i++) begin
      if (pulses[0][i].cycle > rise_cycle && pulses[0][i].cycle <= end_cycle) begin
        frames.push_back(pulses[0][i].cycle);
      end
    end
    if (frames.size() < frames_min) begin
      fail($sformatf("%s: %0d scan_clk pulses, expected at least %0d", name, frames.size(), frames_min));
      return;
    end
    if (frames[0] - rise_cycle > 4 * START_FRAMES) begin
      fail($sformatf("%s: first shift frame %0d cycles after scan_en rose", name, frames[0] - rise_cycle));
    end
    for (int j = 1; j < frames.size(); j++) begin
      if (frames[j] != frames[0] + 4 * j) begin
        fail($sformatf("%s: scan_clk pulse %0d at cycle %0d, not %0d", name, j, frames[j], frames[0] + 4 * j));
        return;
      end
    end
    last_frame = frames[$];
    if (last_frame < fall_cycle - 4 || last_frame > fall_cycle + 4 * START_FRAMES) begin
      fail($sformatf("%s: last shift frame at cycle %0d, scan_en fell at %0d", name, last_frame, fall_cycle));
    end

    for (int k = 0; k < 4; k++) begin
      int j = 0;
      capture.delete();
      for (int i = 0; i < pulses[k + 1].size(); i++) begin
        int at = pulses[k + 1][i].cycle;
        if (at <= rise_cycle || at > end_cycle) begin
          continue;
        end
        if (at <= last_frame + 3) begin
          if (j >= frames.size() || at != frames[j] + k) begin
            fail($sformatf("%s: bank%0d pulse at cycle %0d outside its slot %0d (frame at %0d)", name, k, at, k,
                           (j < frames.size()) ? frames[j] : -1));
            return;
          end
          j++;
        end else begin
          capture.push_back(at);
        end
      end
      shift_count[k + 1] = j;
      if (j != frames.size()) begin
        fail($sformatf("%s: bank%0d shifted %0d times, scan_clk %0d", name, k, j, frames.size()));
      end
      if (capture.size() != 2 || capture[1] != capture[0] + 1) begin
        fail($sformatf("%s: bank%0d capture pulses at cycles %p, expected two in a row", name, k, capture));
      end else if (k == 0) begin
        capture_cycle = capture[0];
      end else if (capture[0] != capture_cycle) begin
        fail($sformatf("%s: bank%0d captures at cycle %0d, bank0 at %0d", name, k, capture[0], capture_cycle));
      end
    end
    $display("scan: %s: %0d shift frames from cycle %0d (scan_en rose at %0d, fell at %0d), capture at %0d",
             name, frames.size(), frames[0], rise_cycle, fall_cycle, capture_cycle);

    if (compare_chains) begin
      check_chains(name, rise_cycle, last_frame + 3);
    end
  endtask

  // Chains as the tester sees them at scan_clk
  // Before the n-th scan_clk pulse a chain of latency F shows at scan_out the bit taken at pulse
  // n-F, or its complement throughout when the chain ends on an inverting stage.
  task automatic check_chains(input string name, input int first_cycle, input int last_cycle);
    for (int c = 0; c < CHAINS; c++) begin
      int   latency = chain_latency(c);
      logic in_bits [$];
      logic out_bits [$];
      logic invert;
      int   compared = 0;
      int   mismatches = 0;

      for (int i = 0; i < pulses[0].size(); i++) begin
        if (pulses[0][i].cycle > first_cycle && pulses[0][i].cycle <= last_cycle) begin
          in_bits.push_back(pulses[0][i].in_bits[chain_in[c]]);
          out_bits.push_back(pulses[0][i].out_bits[chain_out[c]]);
        end
      end
      if (in_bits.size() < latency + MARGIN_FRAMES) begin
        fail($sformatf("%s: chain %0d got %0d shift pulses, needs %0d", name, c, in_bits.size(),
                       latency + MARGIN_FRAMES));
        continue;
      end
      invert = out_bits[latency] ^ in_bits[0];
      if ($isunknown(invert)) begin
        fail($sformatf("%s: chain %0d shows %b at scan_out[%0d] after %0d pulses", name, c, out_bits[latency],
                       chain_out[c], latency));
        continue;
      end
      for (int n = latency; n < in_bits.size(); n++) begin
        compared++;
        if (out_bits[n] !== (in_bits[n - latency] ^ invert)) begin
          if (mismatches == 0) begin
            fail($sformatf("%s: chain %0d (phase %0d, length %0d, %0d frames) shows %b at scan_out[%0d] before pulse %0d, expected %b",
                           name, c, chain_phase[c], chain_length[c], latency, out_bits[n], chain_out[c], n,
                           in_bits[n - latency] ^ invert));
          end
          mismatches++;
        end
      end
      $display("scan: %s: chain %0d, phase %0d, length %0d, %0d frames: %0d of %0d bits compared wrong%s", name, c,
               chain_phase[c], chain_length[c], latency, mismatches, compared, invert ? ", inverted" : "");
    end

    // Every chain ends on a register of the top, so its output changes only in slot 0, at a
    // scan_clk pulse. The samples before cycles at-1 and at differ when the edge of cycle at-1
    // changed it.
    foreach (out_history[at]) begin
      if (at > first_cycle && at <= last_cycle + 1 && out_history.exists(at - 1)) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (out_history[at][chain_out[c]] !== out_history[at - 1][chain_out[c]] && !pulsed(0, at - 1)) begin
            fail($sformatf("%s: scan_out[%0d] of chain %0d changed in cycle %0d, outside slot 0", name,
                           chain_out[c], c, at - 1));
          end
        end
      end
    end
  endtask

  function automatic bit pulsed(input int group, input int at);
    for (int i = 0; i < pulses[group].size(); i++) begin
      if (pulses[group][i].cycle == at) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Quiet clocks between bursts
  task automatic check_quiet(input string name, input int first_cycle, input int last_cycle);
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < pulses[g].size(); i++) begin
        if (pulses[g][i].cycle > first_cycle && pulses[g][i].cycle <= last_cycle) begin
          fail($sformatf("%s: %s clock pulses at cycle %0d", name, group_names[g], pulses[g][i].cycle));
          break;
        end
      end
    end
  endtask

  // Test control register through the TAP
  task automatic write_test_control(input logic [1:0] value);
    logic [3:0]   captured_ir;
    logic [127:0] captured;
    tap.scan_ir(IR_TEST_CTRL, captured_ir);
    if (captured_ir !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, not 0101", captured_ir));
    end
    tap.scan_dr(2, 128'(value), captured);
    tap.scan_dr(2, 128'(value), captured);
    if (captured[1:0] !== value) begin
      fail($sformatf("TEST_CTRL reads %b after writing %b", captured[1:0], value));
    end
  endtask

  task automatic wait_links(input string name);
    int waited = 0;
    while (!(mesh_up === 1'b1 && mem_up === 1'b1) && waited < 2 * LINK_UP_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited > LINK_UP_CYCLES) begin
      fail($sformatf("%s: links not up within %0d core cycles of the reset release", name, LINK_UP_CYCLES));
    end
  endtask

  // Wait for a given slot after scan_clk, then a quarter period
  task automatic at_slot(input int slot);
    @(posedge scan_clk);
    repeat (slot) @(posedge core_clk);
    #0.25;
  endtask

  // Sequence
  string chains_path;
  int    rise_cycle;
  int    fall_cycle;
  int    frames;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    if ($value$plusargs("chains=%s", chains_path)) begin
      use_chains = 1'b1;
      read_chains(chains_path);
      frames = longest_chain + MARGIN_FRAMES + 2;
      $display("scan: %s: longest chain %0d, %0d shift frames", chains_path, longest_chain, frames);
    end else if ($test$plusargs("no_chains")) begin
      use_chains = 1'b0;
      frames = CLOCK_FRAMES;
      $display("scan: no chains, clock slots and scan_clk only");
    end else begin
      $fatal(1, "no chain description: give +chains=FILE, or +no_chains for the clocks alone");
    end

    // Reset with clocks running, then functional mode
    $assertoff(0, dut);
    repeat (10) @(posedge jtag_tck);
    #3.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    $asserton(0, dut);
    wait_links("reset");
    functional_check = 1'b1;
    repeat (100) @(posedge core_clk);
    functional_check = 1'b0;

    // Test mode through the TAP, scan_en still low
    tap.reset_to_idle();
    write_test_control(2'b01);
    repeat (20) @(posedge core_clk);
    sampling = 1'b1;
    clock_check = 1'b1;

    // First burst, scan_en rising between frames and falling in slot 2
    drive_pattern = use_chains;
    repeat (7) @(posedge core_clk);
    #0.25;
    scan_en = 1'b1;
    rise_cycle = cycle;
    repeat (frames - 1) @(posedge scan_clk);
    at_slot(2);
    scan_en = 1'b0;
    fall_cycle = cycle;
    drive_pattern = 1'b0;
    repeat (40) @(posedge core_clk);
    check_burst("first burst", rise_cycle, fall_cycle, cycle, frames, use_chains);
    if (capture_cycle >= 0) begin
      check_quiet("after first capture", capture_cycle + 1, cycle);
    end

    // Second burst, scan_en falling in slot 0
    rise_cycle = cycle;
    #0.25;
    scan_en = 1'b1;
    repeat (SECOND_FRAMES - 1) @(posedge scan_clk);
    at_slot(0);
    scan_en = 1'b0;
    fall_cycle = cycle;
    repeat (40) @(posedge core_clk);
    check_burst("second burst", rise_cycle, fall_cycle, cycle, SECOND_FRAMES, 1'b0);
    clock_check = 1'b0;
    sampling = 1'b0;

    // Back to functional mode, test_mode cleared and then a core reset
    write_test_control(2'b00);
    repeat (10) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    wait_links("functional again");
    functional_check = 1'b1;
    repeat (100) @(posedge core_clk);
    functional_check = 1'b0;

    if (clock_faults != 0 || functional_faults != 0) begin
      $display("scan: %0d samples with unknown group clocks, %0d with scan_clk active in functional mode",
               clock_faults, functional_faults);
    end
    if (errors != 0) begin
      $fatal(1, "scan: %0d failures", errors);
    end
    $display("scan: pass");
    $finish;
  end

endmodule
