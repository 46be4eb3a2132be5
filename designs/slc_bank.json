{
  "top": "slc_bank",
  "files": [
    "rtl/common/slc_clock_gate.sv",
    "rtl/common/slc_regfile_64x64.sv",
    "rtl/common/slc_reset_sync.sv",
    "rtl/common/slc_secded_decode.sv",
    "rtl/common/slc_secded_encode.sv",
    "rtl/common/slc_sram_256x128.sv",
    "rtl/common/slc_sram_256x64.sv",
    "rtl/common/slc_sram_64x256.sv",
    "rtl/common/slc_sync.sv",
    "rtl/bank/slc_bank.sv",
    "rtl/bank/slc_bank_arrays.sv",
    "rtl/bank/slc_bank_data_path.sv",
    "rtl/bank/slc_bank_fill_table.sv",
    "rtl/bank/slc_bank_line_registers.sv",
    "rtl/bank/slc_bank_replay_queue.sv",
    "rtl/bank/slc_bank_request_buffer.sv",
    "rtl/bank/slc_bank_tag_compare.sv",
    "rtl/bank/slc_bank_tag_pipeline.sv",
    "rtl/bank/slc_bank_writeback_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_tb",
    "files": [
      "rtl/top/slc_ahb_slave.sv",
      "rtl/top/slc_bank_queue.sv",
      "rtl/top/slc_bist_controller.sv",
      "rtl/top/slc_bist_op_stage.sv",
      "rtl/top/slc_buffer_array.sv",
      "rtl/top/slc_clkgen.sv",
      "rtl/top/slc_crossbar.sv",
      "rtl/top/slc_fill_buffer.sv",
      "rtl/top/slc_gated_register.sv",
      "rtl/top/slc_ingress.sv",
      "rtl/top/slc_memory_link.sv",
      "rtl/top/slc_occupancy.sv",
      "rtl/top/slc_registers.sv",
      "rtl/top/slc_response_queue.sv",
      "rtl/top/slc_slice.sv",
      "rtl/top/slc_tap.sv",
      "rtl/top/slc_top_control.sv",
      "rtl/top/slc_writeback_buffer.sv",
      "tb/slc_tb_pkg.sv",
      "tb/slc_tb_memory.sv",
      "tb/slc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=latency",
      "+test=shift",
      "+test=stream",
      "+test=random",
      "+test=hazards",
      "+test=buffers",
      "+test=errors",
      "+test=resets",
      "+test=regs",
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/slc_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
