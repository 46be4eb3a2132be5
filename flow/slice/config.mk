# Slice top settings

slc_slice_DESIGN_TOP         := slc_slice
slc_slice_RTL_DIRS           := rtl/common rtl/bank rtl/top
slc_slice_BLACK_BOXES        := slc_bank
slc_slice_DIE_WIDTH          := 560.034
slc_slice_DIE_HEIGHT         := 549.936
slc_slice_MIN_ROUTING_LAYER  := M2
slc_slice_MAX_ROUTING_LAYER  := M7
slc_slice_PIN_EDGE           := top
slc_slice_PIN_LAYERS         := M5 M7
slc_slice_SUPPLY_PIN_LAYER   := M9
slc_slice_SCAN_CHAINS        := 13
slc_slice_SCAN_EXCLUDE       := u_clkgen.* u_tap.* u_ahb_slave.* *.stage1* bank_scan_* u_control.core_rst_n*
# The BIST controller's summary flag ORs all 102 fail flags, and in the four-state run of the final
# netlist it is unknown for three cycles after the reset (scan_out[1] on slice-32, whose chain
# ended on it)
slc_slice_SCAN_TAIL_EXCLUDE  := u_bist_controller.bist_fail_any*
slc_slice_UTILIZATION        := 0.60
slc_slice_PLACE_DENSITY      := 0.40
slc_slice_MACRO_KEEPOUT      := 2.0
slc_slice_KEEP_MODULES       := slc_ingress slc_bank_queue slc_crossbar slc_fill_buffer slc_writeback_buffer \
                                slc_memory_link slc_occupancy slc_ahb_slave slc_registers slc_tap \
                                slc_bist_controller slc_clkgen slc_top_control
slc_slice_CLOCKS             := core_clk:1000 fab_clk:2000 jtag_tck:20000
slc_slice_SCAN_CLOCK_ROOT    := u_clkgen.u_top_gate.u_icg
slc_slice_SCAN_ENABLE_PIN    := u_bank0/scan_en

# Clock tree and repair (times in ps)
slc_slice_CTS_ROOT_BUFFER     := BUFx16f_ASAP7_75t_L
slc_slice_CTS_BUFFERS         := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
slc_slice_CTS_MAX_SKEW        := 40
# We aim for 70 ps of slew at the registers. At the default 39 ps the top's 19,000 registers spread
# from 890 to 980 ps of latency (sampled at SS), and at 70 ps from 815 to 875 ps with a third fewer
# buffers.
slc_slice_CTS_OPTIONS         := -max_slew 70
# The bank's own tree at SS, from its clock pin to the mean of its registers (bank-16 in slice-23,
# timed flat), and how far the banks' registers are aimed ahead of the top's mean
slc_slice_BANK_CLOCK_LEAD     := 10
# A leaf of the top's tree whose registers take the clock more than this before the top's mean at
# SS gets a pad ahead of it (slice-31: sixteen bits of the register block's read data 49 ps early)
slc_slice_TOP_LEAF_EARLY      := 30
slc_slice_SETUP_MARGIN        := 10
slc_slice_HOLD_MARGIN         := 5

# Routing, ECO and fill
slc_slice_CLOCK_MIN_LAYER     := M3
# Global routing keeps a fifth of each layer's tracks in hand. At a quarter, slice-37's spine ran one
# track over on 8,800 vertical edges that all had free tracks, and the detours took setup at global
# route to -264 ps. At a fifth the overflow is 690 tracks and setup there -11.7 ps.
slc_slice_ROUTING_ADJUSTMENT  := M2-M7 0.20
slc_slice_ECO_HOLD_MARGIN     := 3
slc_slice_FILL_CELLS          := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
# The ECO and the final timing extract from DEF in the sign-off's extractor (flow/common/extract.tcl)
slc_slice_EXTRACT_FROM_DEF    := 1
