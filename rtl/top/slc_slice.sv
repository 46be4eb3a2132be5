// System cache slice: four bank partitions and the logic they share. Mesh requests pass
// through the ingress and the bank queues to the banks, misses and writebacks go to memory
// through the fill and writeback buffers, and responses return through the crossbar.
module slc_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         jtag_tck,
  input  logic         jtag_trst_n,

  input  logic         mesh_req_valid,
  input  logic         mesh_req_opcode,
  input  logic [45:0]  mesh_req_addr,
  input  logic [3:0]   mesh_req_class,
  input  logic [7:0]   mesh_req_txid,
  input  logic         mesh_req_beat,
  input  logic [255:0] mesh_req_data,
  output logic         mesh_req_credit,

  output logic         mesh_rsp_valid,
  output logic         mesh_rsp_opcode,
  output logic [7:0]   mesh_rsp_txid,
  output logic         mesh_rsp_beat,
  output logic         mesh_rsp_error,
  output logic [255:0] mesh_rsp_data,
  input  logic         mesh_rsp_credit,

  output logic         mesh_up,
  input  logic         mesh_peer_up,

  output logic         mem_rd_valid,
  output logic [45:0]  mem_rd_addr,
  output logic [4:0]   mem_rd_id,
  input  logic         mem_rd_credit,

  output logic         mem_wr_valid,
  output logic [45:0]  mem_wr_addr,
  output logic [4:0]   mem_wr_id,
  output logic         mem_wr_beat,
  output logic         mem_wr_poison,
  output logic [255:0] mem_wr_data,
  input  logic         mem_wr_credit,

  input  logic         mem_fill_valid,
  input  logic [4:0]   mem_fill_id,
  input  logic         mem_fill_beat,
  input  logic         mem_fill_error,
  input  logic [255:0] mem_fill_data,
  output logic         mem_fill_credit,

  input  logic         mem_ack_valid,
  input  logic [4:0]   mem_ack_id,
  output logic         mem_ack_credit,

  output logic         mem_up,
  input  logic         mem_peer_up,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  input  logic         scan_en,
  input  logic [28:0]  scan_in,
  output logic [28:0]  scan_out,
  output logic         scan_clk
);

  // Clocks, resets and modes
  logic       top_clk;
  logic [3:0] bank_clk;
  logic       top_scan_en;
  logic [3:0] bank_scan_en;
  logic       core_rst_sync_n;
  logic       core_rst_n_q;
  logic       datapath_rst_level_n;
  logic [3:0] bank_rst_n;
  logic [3:0] bank_bist_mode;
  logic       tap_test_mode;
  logic       tap_bist_mode;
  logic       tap_bist_start;
  logic       test_mode;
  logic       bist_mode;
  logic       bist_start;

  // Test mode levels keep no core reset, so a core reset during a test leaves the mode alone.
  slc_sync #(.WIDTH(3)) u_mode_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  ({tap_bist_start, tap_bist_mode, tap_test_mode}),
    .data_out ({bist_start, bist_mode, test_mode})
  );

  slc_clkgen u_clkgen (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .bist_mode       (bist_mode),
    .scan_en         (scan_en),
    .top_clk         (top_clk),
    .bank_clk        (bank_clk),
    .top_scan_en     (top_scan_en),
    .bank_scan_en    (bank_scan_en),
    .scan_clk        (scan_clk),
    .core_rst_sync_n (core_rst_sync_n)
  );

  logic       walk_done_all;
  logic       link_ready;
  logic [3:0] bank_walk_done;
  logic [3:0] bank_err_corrected;
  logic [3:0] bank_err_uncorrectable;
  logic [3:0] bank_err_parity;
  logic       writeback_corrected;
  logic       writeback_uncorrectable;
  logic       fill_error_event;
  logic       err_corrected;
  logic       err_uncorrectable;
  logic       err_parity;
  logic       err_fill;

  slc_top_control u_control (
    .clk                     (top_clk),
    .core_rst_sync_n         (core_rst_sync_n),
    .test_mode               (test_mode),
    .bist_mode               (bist_mode),
    .core_rst_n              (core_rst_n_q),
    .datapath_rst_level_n    (datapath_rst_level_n),
    .bank_rst_n              (bank_rst_n),
    .walk_done               (bank_walk_done),
    .walk_done_all           (walk_done_all),
    .link_ready              (link_ready),
    .bank_err_corrected      (bank_err_corrected),
    .bank_err_uncorrectable  (bank_err_uncorrectable),
    .bank_err_parity         (bank_err_parity),
    .writeback_corrected     (writeback_corrected),
    .writeback_uncorrectable (writeback_uncorrectable),
    .fill_error              (fill_error_event),
    .err_corrected           (err_corrected),
    .err_uncorrectable       (err_uncorrectable),
    .err_parity              (err_parity),
    .err_fill                (err_fill)
  );

  // Scan: chains 13+4k to 16+4k pass through bank k, and the top's chains 0 to 12 are stitched in layout.
  // Each bank chain enters and leaves through a register on phase 0, because the tester times
  // every scan pin against scan_clk and bank k shifts k ns after it.
  logic [3:0][3:0] bank_scan_out;
  logic [3:0][3:0] bank_scan_in;
  logic [15:0]     bank_scan_out_q;
  logic [12:0]     top_scan_in_unused;

  always_ff @(posedge top_clk) begin
    if (!core_rst_n_q) begin
      bank_scan_in <= '0;
      bank_scan_out_q <= '0;
    end else begin
      bank_scan_in <= scan_in[28:13];
      bank_scan_out_q <= bank_scan_out;
    end
  end

  assign top_scan_in_unused = scan_in[12:0];
  assign scan_out = {bank_scan_out_q, 13'd0};

  // Test access port and BIST
  logic              bist_op_valid;
  logic              bist_op_write;
  logic [7:0]        bist_op_addr;
  logic              bist_op_data;
  logic              bist_op_clear;
  logic              bist_done;
  logic [101:0]      bist_fail;
  logic              bist_fail_any;
  logic [3:0][22:0]  bank_fail;
  logic [3:0][22:0]  bank_bist_fail;
  logic [3:0]        bank_bist_op_valid;
  logic [3:0]        bank_bist_op_write;
  logic [3:0][7:0]   bank_bist_op_addr;
  logic [3:0]        bank_bist_op_data;
  logic [3:0]        bank_bist_op_clear;
  logic [1:0][4:0]   buffer_fail;
  logic [1:0][4:0]   buffer_bist_fail;
  logic [1:0]        buffer_bist_mode;
  logic [1:0]        buffer_bist_op_valid;
  logic [1:0]        buffer_bist_op_write;
  logic [1:0][7:0]   buffer_bist_op_addr;
  logic [1:0]        buffer_bist_op_data;
  logic [1:0]        buffer_bist_op_clear;

  slc_tap u_tap (
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_trst_n   (jtag_trst_n),
    .test_mode     (tap_test_mode),
    .bist_mode     (tap_bist_mode),
    .bist_start    (tap_bist_start),
    .bist_done     (bist_done),
    .bist_fail_any (bist_fail_any),
    .bist_fail     (bist_fail)
  );

  slc_bist_controller u_bist_controller (
    .clk                   (top_clk),
    .rst_n                 (core_rst_n_q),
    .bist_mode             (bist_mode),
    .bist_start            (bist_start),
    .bist_op_valid         (bist_op_valid),
    .bist_op_write         (bist_op_write),
    .bist_op_addr          (bist_op_addr),
    .bist_op_data          (bist_op_data),
    .bist_op_clear         (bist_op_clear),
    .bist_done             (bist_done),
    .bank_fail             (bank_fail),
    .fill_buffer_fail      (buffer_fail[0]),
    .writeback_buffer_fail (buffer_fail[1]),
    .bist_fail             (bist_fail),
    .bist_fail_any         (bist_fail_any)
  );

  // Operation bus and bist_mode registered near each bank and buffer
  for (genvar k = 0; k < 4; k++) begin : g_bank_bist
    slc_bist_op_stage #(.FAILS(23)) u_stage (
      .clk           (top_clk),
      .rst_n         (core_rst_n_q),
      .bist_mode_in  (bist_mode),
      .op_valid_in   (bist_op_valid),
      .op_write_in   (bist_op_write),
      .op_addr_in    (bist_op_addr),
      .op_data_in    (bist_op_data),
      .op_clear_in   (bist_op_clear),
      .fail_out      (bank_fail[k]),
      .bist_mode_out (bank_bist_mode[k]),
      .op_valid_out  (bank_bist_op_valid[k]),
      .op_write_out  (bank_bist_op_write[k]),
      .op_addr_out   (bank_bist_op_addr[k]),
      .op_data_out   (bank_bist_op_data[k]),
      .op_clear_out  (bank_bist_op_clear[k]),
      .fail_in       (bank_bist_fail[k])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer_bist
    slc_bist_op_stage #(.FAILS(5)) u_stage (
      .clk           (top_clk),
      .rst_n         (core_rst_n_q),
      .bist_mode_in  (bist_mode),
      .op_valid_in   (bist_op_valid),
      .op_write_in   (bist_op_write),
      .op_addr_in    (bist_op_addr),
      .op_data_in    (bist_op_data),
      .op_clear_in   (bist_op_clear),
      .fail_out      (buffer_fail[b]),
      .bist_mode_out (buffer_bist_mode[b]),
      .op_valid_out  (buffer_bist_op_valid[b]),
      .op_write_out  (buffer_bist_op_write[b]),
      .op_addr_out   (buffer_bist_op_addr[b]),
      .op_data_out   (buffer_bist_op_data[b]),
      .op_clear_out  (buffer_bist_op_clear[b]),
      .fail_in       (buffer_bist_fail[b])
    );
  end

  // AHB-Lite slave and core registers
  logic [15:0][12:0] targets;
  logic [15:0][12:0] counts;
  logic [15:0]       over;

  logic              reg_req;
  logic              reg_write;
  logic [9:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              core_ready;

  slc_ahb_slave u_ahb_slave (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_ready    (core_ready),
    .test_mode     (tap_test_mode)
  );

  slc_registers u_registers (
    .clk               (top_clk),
    .rst_n             (core_rst_n_q),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_ready        (core_ready),
    .targets           (targets),
    .counts            (counts),
    .over              (over),
    .walk_done         (walk_done_all),
    .mesh_up           (mesh_up),
    .mem_up            (mem_up),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_parity        (err_parity),
    .err_fill          (err_fill)
  );

  // Mesh ingress and bank queues
  logic              mesh_link_up;
  logic              mesh_active;
  logic              response_done;
  logic [3:0]        queue_push;
  logic              queue_write;
  logic [43:0]       queue_addr;
  logic [3:0]        queue_class;
  logic [7:0]        queue_txid;
  logic [3:0]        queue_fb_id;
  logic [3:0]        queue_ready;
  logic              mesh_write_valid;
  logic [3:0]        mesh_write_entry;
  logic              mesh_write_beat;
  logic [255:0]      mesh_write_data;
  logic              fill_port_claim;
  logic              write_free_valid;
  logic [3:0]        write_free_entry;

  slc_ingress u_ingress (
    .clk              (top_clk),
    .rst_level_n      (datapath_rst_level_n),
    .scan_en          (top_scan_en),
    .link_ready       (link_ready),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_class   (mesh_req_class),
    .mesh_req_txid    (mesh_req_txid),
    .mesh_req_beat    (mesh_req_beat),
    .mesh_req_data    (mesh_req_data),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_up          (mesh_up),
    .mesh_peer_up     (mesh_peer_up),
    .mesh_link_up     (mesh_link_up),
    .mesh_active      (mesh_active),
    .response_done    (response_done),
    .queue_push       (queue_push),
    .queue_write      (queue_write),
    .queue_addr       (queue_addr),
    .queue_class      (queue_class),
    .queue_txid       (queue_txid),
    .queue_fb_id      (queue_fb_id),
    .queue_ready      (queue_ready),
    .mesh_write_valid (mesh_write_valid),
    .mesh_write_entry (mesh_write_entry),
    .mesh_write_beat  (mesh_write_beat),
    .mesh_write_data  (mesh_write_data),
    .fill_port_claim  (fill_port_claim),
    .write_free_valid (write_free_valid),
    .write_free_entry (write_free_entry)
  );

  logic [3:0]        bank_req_valid;
  logic [3:0]        bank_req_write;
  logic [3:0][43:0]  bank_req_addr;
  logic [3:0][3:0]   bank_req_class;
  logic [3:0][7:0]   bank_req_txid;
  logic [3:0][3:0]   bank_req_fb_id;
  logic [3:0]        bank_req_credit;

  for (genvar k = 0; k < 4; k++) begin : g_bank_queue
    slc_bank_queue u_queue (
      .clk        (top_clk),
      .rst_level_n (datapath_rst_level_n),
      .scan_en    (top_scan_en),
      .push       (queue_push[k]),
      .push_write (queue_write),
      .push_addr  (queue_addr),
      .push_class (queue_class),
      .push_txid  (queue_txid),
      .push_fb_id (queue_fb_id),
      .ready      (queue_ready[k]),
      .req_valid  (bank_req_valid[k]),
      .req_write  (bank_req_write[k]),
      .req_addr   (bank_req_addr[k]),
      .req_class  (bank_req_class[k]),
      .req_txid   (bank_req_txid[k]),
      .req_fb_id  (bank_req_fb_id[k]),
      .req_credit (bank_req_credit[k])
    );
  end

  // Response crossbar
  logic [3:0]        bank_rsp_valid;
  logic [3:0]        bank_rsp_write;
  logic [3:0][7:0]   bank_rsp_txid;
  logic [3:0]        bank_rsp_beat;
  logic [3:0]        bank_rsp_error;
  logic [3:0][255:0] bank_rsp_data;
  logic [3:0]        bank_rsp_credit;

  slc_crossbar u_crossbar (
    .clk             (top_clk),
    .rst_level_n     (datapath_rst_level_n),
    .scan_en         (top_scan_en),
    .rsp_valid       (bank_rsp_valid),
    .rsp_write       (bank_rsp_write),
    .rsp_txid        (bank_rsp_txid),
    .rsp_beat        (bank_rsp_beat),
    .rsp_error       (bank_rsp_error),
    .rsp_data        (bank_rsp_data),
    .rsp_credit      (bank_rsp_credit),
    .mesh_rsp_valid  (mesh_rsp_valid),
    .mesh_rsp_opcode (mesh_rsp_opcode),
    .mesh_rsp_txid   (mesh_rsp_txid),
    .mesh_rsp_beat   (mesh_rsp_beat),
    .mesh_rsp_error  (mesh_rsp_error),
    .mesh_rsp_data   (mesh_rsp_data),
    .mesh_rsp_credit (mesh_rsp_credit),
    .mesh_link_up    (mesh_link_up),
    .mesh_active     (mesh_active),
    .response_done   (response_done)
  );

  // Memory link
  logic              mem_link_up;
  logic              fill_valid;
  logic [4:0]        fill_id;
  logic              fill_beat;
  logic              fill_error;
  logic [255:0]      fill_data;
  logic              ack_valid;
  logic [4:0]        ack_id;
  logic              command_valid;
  logic [4:0]        command_entry;
  logic [1:0]        command_bank;
  logic [43:0]       command_addr;
  logic              command_issue;
  logic              write_credit_ok;
  logic              write_credit_take;
  logic              write_valid;
  logic [4:0]        write_id;
  logic [45:0]       write_addr;
  logic              write_beat;
  logic              write_poison;
  logic [255:0]      write_data;

  slc_memory_link u_memory_link (
    .clk                 (top_clk),
    .rst_level_n         (datapath_rst_level_n),
    .link_ready          (link_ready),
    .mem_rd_valid        (mem_rd_valid),
    .mem_rd_addr         (mem_rd_addr),
    .mem_rd_id           (mem_rd_id),
    .mem_rd_credit       (mem_rd_credit),
    .mem_wr_valid        (mem_wr_valid),
    .mem_wr_addr         (mem_wr_addr),
    .mem_wr_id           (mem_wr_id),
    .mem_wr_beat         (mem_wr_beat),
    .mem_wr_poison       (mem_wr_poison),
    .mem_wr_data         (mem_wr_data),
    .mem_wr_credit       (mem_wr_credit),
    .mem_fill_valid      (mem_fill_valid),
    .mem_fill_id         (mem_fill_id),
    .mem_fill_beat       (mem_fill_beat),
    .mem_fill_error      (mem_fill_error),
    .mem_fill_data       (mem_fill_data),
    .mem_fill_credit     (mem_fill_credit),
    .mem_ack_valid       (mem_ack_valid),
    .mem_ack_id          (mem_ack_id),
    .mem_ack_credit      (mem_ack_credit),
    .mem_up              (mem_up),
    .mem_peer_up         (mem_peer_up),
    .mem_link_up         (mem_link_up),
    .fill_valid          (fill_valid),
    .fill_id             (fill_id),
    .fill_beat           (fill_beat),
    .fill_error          (fill_error),
    .fill_data           (fill_data),
    .ack_valid           (ack_valid),
    .ack_id              (ack_id),
    .command_valid       (command_valid),
    .command_entry       (command_entry),
    .command_bank        (command_bank),
    .command_addr        (command_addr),
    .command_issue       (command_issue),
    .write_credit_ok     (write_credit_ok),
    .write_credit_take   (write_credit_take),
    .write_valid         (write_valid),
    .write_id            (write_id),
    .write_addr          (write_addr),
    .write_beat          (write_beat),
    .write_poison        (write_poison),
    .write_data          (write_data)
  );

  // Fill buffer
  logic [3:0]        bank_miss_valid;
  logic [3:0][2:0]   bank_miss_id;
  logic [3:0][43:0]  bank_miss_addr;
  logic [3:0]        fill_done_valid;
  logic [2:0]        fill_done_id;
  logic              fill_done_error;
  logic [3:0]        bank_pull_valid;
  logic [3:0][4:0]   bank_pull_id;
  logic [3:0]        line_valid;
  logic              line_beat;
  logic [287:0]      line_data;
  logic              line_poison;

  slc_fill_buffer u_fill_buffer (
    .clk                 (top_clk),
    .rst_level_n         (datapath_rst_level_n),
    .scan_en             (top_scan_en),
    .bist_mode           (buffer_bist_mode[0]),
    .bist_op_valid       (buffer_bist_op_valid[0]),
    .bist_op_write       (buffer_bist_op_write[0]),
    .bist_op_addr        (buffer_bist_op_addr[0]),
    .bist_op_data        (buffer_bist_op_data[0]),
    .bist_op_clear       (buffer_bist_op_clear[0]),
    .bist_fail           (buffer_bist_fail[0]),
    .mem_link_up         (mem_link_up),
    .fill_valid          (fill_valid),
    .fill_id             (fill_id),
    .fill_beat           (fill_beat),
    .fill_error          (fill_error),
    .fill_data           (fill_data),
    .fill_port_claim     (fill_port_claim),
    .fill_error_event    (fill_error_event),
    .mesh_write_valid    (mesh_write_valid),
    .mesh_write_entry    (mesh_write_entry),
    .mesh_write_beat     (mesh_write_beat),
    .mesh_write_data     (mesh_write_data),
    .write_free_valid    (write_free_valid),
    .write_free_entry    (write_free_entry),
    .command_valid       (command_valid),
    .command_entry       (command_entry),
    .command_bank        (command_bank),
    .command_addr        (command_addr),
    .command_issue       (command_issue),
    .miss_valid          (bank_miss_valid),
    .miss_id             (bank_miss_id),
    .miss_addr           (bank_miss_addr),
    .fill_done_valid     (fill_done_valid),
    .fill_done_id        (fill_done_id),
    .fill_done_error     (fill_done_error),
    .pull_valid          (bank_pull_valid),
    .pull_id             (bank_pull_id),
    .line_valid          (line_valid),
    .line_beat           (line_beat),
    .line_data           (line_data),
    .line_poison         (line_poison)
  );

  // Writeback buffer
  logic [3:0]        bank_evict_valid;
  logic [3:0][2:0]   bank_evict_id;
  logic [3:0][43:0]  bank_evict_addr;
  logic [3:0]        evict_grant;
  logic [3:0]        bank_evict_beat_valid;
  logic [3:0]        bank_evict_beat;
  logic [3:0][287:0] bank_evict_data;
  logic [3:0]        wb_ack_valid;
  logic [2:0]        wb_ack_id;

  slc_writeback_buffer u_writeback_buffer (
    .clk                 (top_clk),
    .rst_level_n         (datapath_rst_level_n),
    .scan_en             (top_scan_en),
    .bist_mode           (buffer_bist_mode[1]),
    .bist_op_valid       (buffer_bist_op_valid[1]),
    .bist_op_write       (buffer_bist_op_write[1]),
    .bist_op_addr        (buffer_bist_op_addr[1]),
    .bist_op_data        (buffer_bist_op_data[1]),
    .bist_op_clear       (buffer_bist_op_clear[1]),
    .bist_fail           (buffer_bist_fail[1]),
    .evict_valid         (bank_evict_valid),
    .evict_id            (bank_evict_id),
    .evict_addr          (bank_evict_addr),
    .evict_grant         (evict_grant),
    .evict_beat_valid    (bank_evict_beat_valid),
    .evict_beat          (bank_evict_beat),
    .evict_data          (bank_evict_data),
    .wb_ack_valid        (wb_ack_valid),
    .wb_ack_id           (wb_ack_id),
    .mem_link_up         (mem_link_up),
    .write_credit_ok     (write_credit_ok),
    .write_credit_take   (write_credit_take),
    .write_valid         (write_valid),
    .write_id            (write_id),
    .write_addr          (write_addr),
    .write_beat          (write_beat),
    .write_poison        (write_poison),
    .write_data          (write_data),
    .ack_valid           (ack_valid),
    .ack_id              (ack_id),
    .corrected_event     (writeback_corrected),
    .uncorrectable_event (writeback_uncorrectable)
  );

  // Occupancy counters
  logic [3:0]        bank_occ_inc_valid;
  logic [3:0][3:0]   bank_occ_inc_class;
  logic [3:0]        bank_occ_dec_valid;
  logic [3:0][3:0]   bank_occ_dec_class;

  slc_occupancy u_occupancy (
    .clk           (top_clk),
    .rst_level_n   (datapath_rst_level_n),
    .occ_inc_valid (bank_occ_inc_valid),
    .occ_inc_class (bank_occ_inc_class),
    .occ_dec_valid (bank_occ_dec_valid),
    .occ_dec_class (bank_occ_dec_class),
    .targets       (targets),
    .counts        (counts),
    .over          (over)
  );

  // Banks
  slc_bank u_bank0 (
    .clk               (bank_clk[0]),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (bank_scan_en[0]),
    .scan_in           (bank_scan_in[0]),
    .scan_out          (bank_scan_out[0]),
    .bist_mode         (bank_bist_mode[0]),
    .bist_op_valid     (bank_bist_op_valid[0]),
    .bist_op_write     (bank_bist_op_write[0]),
    .bist_op_addr      (bank_bist_op_addr[0]),
    .bist_op_data      (bank_bist_op_data[0]),
    .bist_fail         (bank_bist_fail[0]),
    .bist_op_clear     (bank_bist_op_clear[0]),
    .walk_done         (bank_walk_done[0]),
    .req_valid         (bank_req_valid[0]),
    .req_write         (bank_req_write[0]),
    .req_addr          (bank_req_addr[0]),
    .req_class         (bank_req_class[0]),
    .req_txid          (bank_req_txid[0]),
    .req_fb_id         (bank_req_fb_id[0]),
    .req_credit        (bank_req_credit[0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_write         (bank_rsp_write[0]),
    .rsp_txid          (bank_rsp_txid[0]),
    .rsp_beat          (bank_rsp_beat[0]),
    .rsp_error         (bank_rsp_error[0]),
    .rsp_data          (bank_rsp_data[0]),
    .rsp_credit        (bank_rsp_credit[0]),
    .miss_valid        (bank_miss_valid[0]),
    .miss_id           (bank_miss_id[0]),
    .miss_addr         (bank_miss_addr[0]),
    .fill_done_valid   (fill_done_valid[0]),
    .fill_done_id      (fill_done_id),
    .fill_done_error   (fill_done_error),
    .pull_valid        (bank_pull_valid[0]),
    .pull_id           (bank_pull_id[0]),
    .line_valid        (line_valid[0]),
    .line_beat         (line_beat),
    .line_data         (line_data),
    .line_poison       (line_poison),
    .evict_valid       (bank_evict_valid[0]),
    .evict_id          (bank_evict_id[0]),
    .evict_addr        (bank_evict_addr[0]),
    .evict_grant       (evict_grant[0]),
    .evict_beat_valid  (bank_evict_beat_valid[0]),
    .evict_beat        (bank_evict_beat[0]),
    .evict_data        (bank_evict_data[0]),
    .wb_ack_valid      (wb_ack_valid[0]),
    .wb_ack_id         (wb_ack_id),
    .occ_inc_valid     (bank_occ_inc_valid[0]),
    .occ_inc_class     (bank_occ_inc_class[0]),
    .occ_dec_valid     (bank_occ_dec_valid[0]),
    .occ_dec_class     (bank_occ_dec_class[0]),
    .over_target       (over),
    .err_corrected     (bank_err_corrected[0]),
    .err_uncorrectable (bank_err_uncorrectable[0]),
    .err_parity        (bank_err_parity[0])
  );

  slc_bank u_bank1 (
    .clk               (bank_clk[1]),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (bank_scan_en[1]),
    .scan_in           (bank_scan_in[1]),
    .scan_out          (bank_scan_out[1]),
    .bist_mode         (bank_bist_mode[1]),
    .bist_op_valid     (bank_bist_op_valid[1]),
    .bist_op_write     (bank_bist_op_write[1]),
    .bist_op_addr      (bank_bist_op_addr[1]),
    .bist_op_data      (bank_bist_op_data[1]),
    .bist_fail         (bank_bist_fail[1]),
    .bist_op_clear     (bank_bist_op_clear[1]),
    .walk_done         (bank_walk_done[1]),
    .req_valid         (bank_req_valid[1]),
    .req_write         (bank_req_write[1]),
    .req_addr          (bank_req_addr[1]),
    .req_class         (bank_req_class[1]),
    .req_txid          (bank_req_txid[1]),
    .req_fb_id         (bank_req_fb_id[1]),
    .req_credit        (bank_req_credit[1]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_write         (bank_rsp_write[1]),
    .rsp_txid          (bank_rsp_txid[1]),
    .rsp_beat          (bank_rsp_beat[1]),
    .rsp_error         (bank_rsp_error[1]),
    .rsp_data          (bank_rsp_data[1]),
    .rsp_credit        (bank_rsp_credit[1]),
    .miss_valid        (bank_miss_valid[1]),
    .miss_id           (bank_miss_id[1]),
    .miss_addr         (bank_miss_addr[1]),
    .fill_done_valid   (fill_done_valid[1]),
    .fill_done_id      (fill_done_id),
    .fill_done_error   (fill_done_error),
    .pull_valid        (bank_pull_valid[1]),
    .pull_id           (bank_pull_id[1]),
    .line_valid        (line_valid[1]),
    .line_beat         (line_beat),
    .line_data         (line_data),
    .line_poison       (line_poison),
    .evict_valid       (bank_evict_valid[1]),
    .evict_id          (bank_evict_id[1]),
    .evict_addr        (bank_evict_addr[1]),
    .evict_grant       (evict_grant[1]),
    .evict_beat_valid  (bank_evict_beat_valid[1]),
    .evict_beat        (bank_evict_beat[1]),
    .evict_data        (bank_evict_data[1]),
    .wb_ack_valid      (wb_ack_valid[1]),
    .wb_ack_id         (wb_ack_id),
    .occ_inc_valid     (bank_occ_inc_valid[1]),
    .occ_inc_class     (bank_occ_inc_class[1]),
    .occ_dec_valid     (bank_occ_dec_valid[1]),
    .occ_dec_class     (bank_occ_dec_class[1]),
    .over_target       (over),
    .err_corrected     (bank_err_corrected[1]),
    .err_uncorrectable (bank_err_uncorrectable[1]),
    .err_parity        (bank_err_parity[1])
  );

  slc_bank u_bank2 (
    .clk               (bank_clk[2]),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (bank_scan_en[2]),
    .scan_in           (bank_scan_in[2]),
    .scan_out          (bank_scan_out[2]),
    .bist_mode         (bank_bist_mode[2]),
    .bist_op_valid     (bank_bist_op_valid[2]),
    .bist_op_write     (bank_bist_op_write[2]),
    .bist_op_addr      (bank_bist_op_addr[2]),
    .bist_op_data      (bank_bist_op_data[2]),
    .bist_fail         (bank_bist_fail[2]),
    .bist_op_clear     (bank_bist_op_clear[2]),
    .walk_done         (bank_walk_done[2]),
    .req_valid         (bank_req_valid[2]),
    .req_write         (bank_req_write[2]),
    .req_addr          (bank_req_addr[2]),
    .req_class         (bank_req_class[2]),
    .req_txid          (bank_req_txid[2]),
    .req_fb_id         (bank_req_fb_id[2]),
    .req_credit        (bank_req_credit[2]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_write         (bank_rsp_write[2]),
    .rsp_txid          (bank_rsp_txid[2]),
    .rsp_beat          (bank_rsp_beat[2]),
    .rsp_error         (bank_rsp_error[2]),
    .rsp_data          (bank_rsp_data[2]),
    .rsp_credit        (bank_rsp_credit[2]),
    .miss_valid        (bank_miss_valid[2]),
    .miss_id           (bank_miss_id[2]),
    .miss_addr         (bank_miss_addr[2]),
    .fill_done_valid   (fill_done_valid[2]),
    .fill_done_id      (fill_done_id),
    .fill_done_error   (fill_done_error),
    .pull_valid        (bank_pull_valid[2]),
    .pull_id           (bank_pull_id[2]),
    .line_valid        (line_valid[2]),
    .line_beat         (line_beat),
    .line_data         (line_data),
    .line_poison       (line_poison),
    .evict_valid       (bank_evict_valid[2]),
    .evict_id          (bank_evict_id[2]),
    .evict_addr        (bank_evict_addr[2]),
    .evict_grant       (evict_grant[2]),
    .evict_beat_valid  (bank_evict_beat_valid[2]),
    .evict_beat        (bank_evict_beat[2]),
    .evict_data        (bank_evict_data[2]),
    .wb_ack_valid      (wb_ack_valid[2]),
    .wb_ack_id         (wb_ack_id),
    .occ_inc_valid     (bank_occ_inc_valid[2]),
    .occ_inc_class     (bank_occ_inc_class[2]),
    .occ_dec_valid     (bank_occ_dec_valid[2]),
    .occ_dec_class     (bank_occ_dec_class[2]),
    .over_target       (over),
    .err_corrected     (bank_err_corrected[2]),
    .err_uncorrectable (bank_err_uncorrectable[2]),
    .err_parity        (bank_err_parity[2])
  );

  slc_bank u_bank3 (
    .clk               (bank_clk[3]),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (bank_scan_en[3]),
    .scan_in           (bank_scan_in[3]),
    .scan_out          (bank_scan_out[3]),
    .bist_mode         (bank_bist_mode[3]),
    .bist_op_valid     (bank_bist_op_valid[3]),
    .bist_op_write     (bank_bist_op_write[3]),
    .bist_op_addr      (bank_bist_op_addr[3]),
    .bist_op_data      (bank_bist_op_data[3]),
    .bist_fail         (bank_bist_fail[3]),
    .bist_op_clear     (bank_bist_op_clear[3]),
    .walk_done         (bank_walk_done[3]),
    .req_valid         (bank_req_valid[3]),
    .req_write         (bank_req_write[3]),
    .req_addr          (bank_req_addr[3]),
    .req_class         (bank_req_class[3]),
    .req_txid          (bank_req_txid[3]),
    .req_fb_id         (bank_req_fb_id[3]),
    .req_credit        (bank_req_credit[3]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_write         (bank_rsp_write[3]),
    .rsp_txid          (bank_rsp_txid[3]),
    .rsp_beat          (bank_rsp_beat[3]),
    .rsp_error         (bank_rsp_error[3]),
    .rsp_data          (bank_rsp_data[3]),
    .rsp_credit        (bank_rsp_credit[3]),
    .miss_valid        (bank_miss_valid[3]),
    .miss_id           (bank_miss_id[3]),
    .miss_addr         (bank_miss_addr[3]),
    .fill_done_valid   (fill_done_valid[3]),
    .fill_done_id      (fill_done_id),
    .fill_done_error   (fill_done_error),
    .pull_valid        (bank_pull_valid[3]),
    .pull_id           (bank_pull_id[3]),
    .line_valid        (line_valid[3]),
    .line_beat         (line_beat),
    .line_data         (line_data),
    .line_poison       (line_poison),
    .evict_valid       (bank_evict_valid[3]),
    .evict_id          (bank_evict_id[3]),
    .evict_addr        (bank_evict_addr[3]),
    .evict_grant       (evict_grant[3]),
    .evict_beat_valid  (bank_evict_beat_valid[3]),
    .evict_beat        (bank_evict_beat[3]),
    .evict_data        (bank_evict_data[3]),
    .wb_ack_valid      (wb_ack_valid[3]),
    .wb_ack_id         (wb_ack_id),
    .occ_inc_valid     (bank_occ_inc_valid[3]),
    .occ_inc_class     (bank_occ_inc_class[3]),
    .occ_dec_valid     (bank_occ_dec_valid[3]),
    .occ_dec_class     (bank_occ_dec_class[3]),
    .over_target       (over),
    .err_corrected     (bank_err_corrected[3]),
    .err_uncorrectable (bank_err_uncorrectable[3]),
    .err_parity        (bank_err_parity[3])
  );

endmodule
