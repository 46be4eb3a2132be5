// X check of the slice's control outputs after reset
`timescale 1ns/1ps
module slc_xcheck_tb;

  // The check starts this many core cycles after the last reset pin rises and lasts
  // at least IDLE_CYCLES, then goes on through an idle AHB transfer and an IDCODE read.
  localparam int CHECK_START_CYCLES = 0;
  localparam int IDLE_CYCLES = 400;
  localparam int LINK_UP_CYCLES = 80;
  localparam logic [31:0] IDCODE = 32'h1051_C001;
  localparam realtime CORE_PERIOD = 1.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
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

  // AHB-Lite, with this slave alone on the bus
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

  // Unknown control outputs
  localparam int CONTROLS = 41;

  logic [CONTROLS-1:0] controls;
  string               control_names [CONTROLS];
  int                  unknown_count [CONTROLS];
  realtime             first_unknown [CONTROLS];
  bit                  checking = 1'b0;
  realtime             release_time = 0.0;
  int                  samples = 0;
  int                  errors = 0;

  assign controls = {scan_out, scan_clk, jtag_tdo, ahb_hresp, ahb_hreadyout, mem_up, mem_ack_credit,
                     mem_fill_credit, mem_wr_valid, mem_rd_valid, mesh_up, mesh_rsp_valid, mesh_req_credit};

  initial begin
    control_names[0] = "mesh_req_credit";
    control_names[1] = "mesh_rsp_valid";
    control_names[2] = "mesh_up";
    control_names[3] = "mem_rd_valid";
    control_names[4] = "mem_wr_valid";
    control_names[5] = "mem_fill_credit";
    control_names[6] = "mem_ack_credit";
    control_names[7] = "mem_up";
    control_names[8] = "ahb_hreadyout";
    control_names[9] = "ahb_hresp";
    control_names[10] = "jtag_tdo";
    control_names[11] = "scan_clk";
    for (int i = 0; i < 29; i++) begin
      control_names[12 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
  end

  // Samples fall a quarter period after each core edge, clear of every clock edge, so that
  // gated clocks are seen in their high phase as well.
  always @(core_clk) begin
    #(CORE_PERIOD / 4);
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = $realtime;
            $error("%s is %b at %t, %0.2f core cycles after the release", control_names[i], controls[i],
                   $realtime, ($realtime - release_time) / CORE_PERIOD);
          end
          unknown_count[i]++;
        end
      end
    end
  end

  // Stimulus
  logic [3:0]   ir_captured;
  logic [127:0] dr_captured;
  int           link_cycles;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  initial begin
    // Every register and macro row starts unknown, and the resets are held with all clocks
    // running. Assertions of the design wait for the release, since reset levels start unknown too.
    $assertoff(0, dut);
    repeat (10) @(posedge jtag_tck);
    #3.3;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    release_time = $realtime;
    $asserton(0, dut);

    repeat (CHECK_START_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    // Idle until the links rise after the initialization walk
    link_cycles = 0;
    while (!(mesh_up === 1'b1 && mem_up === 1'b1) && link_cycles < 2 * LINK_UP_CYCLES) begin
      @(posedge core_clk);
      link_cycles++;
    end
    if (link_cycles > LINK_UP_CYCLES) begin
      fail($sformatf("mesh_up and mem_up are not both 1 within %0d core cycles of the release", LINK_UP_CYCLES));
    end
    repeat (IDLE_CYCLES - link_cycles) @(posedge core_clk);

    // Idle AHB transfers, answered with OKAY and no wait state
    @(posedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= 32'h0000_0004;
    ahb_htrans <= 2'd0;
    for (int i = 0; i < 8; i++) begin
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("idle AHB transfer answered with hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
        break;
      end
    end
    ahb_hsel <= 1'b0;

    // IDCODE through the instruction register
    tap.reset_to_idle();
    tap.scan_ir(4'b0001, ir_captured);
    if (ir_captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, not 0101", ir_captured));
    end
    tap.scan_dr(32, '0, dr_captured);
    if (dr_captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE read %h, not %h", dr_captured[31:0], IDCODE));
    end
    repeat (20) @(posedge core_clk);
    checking = 1'b0;

    // Summary
    $display("xcheck: %0d samples of %0d control outputs from %0d core cycles after release", samples, CONTROLS,
             CHECK_START_CYCLES);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        errors++;
        $display("xcheck: %s unknown in %0d samples, first at %t", control_names[i], unknown_count[i],
                 first_unknown[i]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "xcheck: %0d failures", errors);
    end
    $display("xcheck: pass");
    $finish;
  end

endmodule
