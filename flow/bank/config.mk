# Bank partition settings

slc_bank_DESIGN_TOP         := slc_bank
slc_bank_RTL_DIRS           := rtl/common rtl/bank
slc_bank_BLACK_BOXES        :=
slc_bank_DIE_WIDTH          := 240.084
slc_bank_DIE_HEIGHT         := 270.0
slc_bank_MIN_ROUTING_LAYER  := M2
slc_bank_MAX_ROUTING_LAYER  := M6
slc_bank_PIN_EDGE           := right
slc_bank_PIN_LAYERS         := M4 M6
slc_bank_SUPPLY_PIN_LAYER   := M6
slc_bank_SCAN_CHAINS        := 4
slc_bank_SCAN_EXCLUDE       :=
slc_bank_SCAN_TAIL_EXCLUDE  :=
slc_bank_UTILIZATION        := 0.53
slc_bank_PLACE_DENSITY      := 0.60
slc_bank_MACRO_KEEPOUT       := 1.08
slc_bank_KEEP_MODULES        :=
slc_bank_CLOCKS              := clk:1000
slc_bank_SCAN_CLOCK_ROOT     := clk
slc_bank_SCAN_ENABLE_PIN      := scan_en

# Clock tree and repair (times in ps)
slc_bank_CTS_ROOT_BUFFER     := BUFx16f_ASAP7_75t_L
slc_bank_CTS_BUFFERS         := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
slc_bank_CTS_MAX_SKEW        := 40
slc_bank_CTS_OPTIONS         :=
slc_bank_SETUP_MARGIN        := 10
slc_bank_HOLD_MARGIN         := 5

# Routing, ECO and fill
slc_bank_CLOCK_MIN_LAYER     := M3
slc_bank_ROUTING_ADJUSTMENT  :=
slc_bank_ECO_HOLD_MARGIN     := 3
slc_bank_FILL_CELLS          := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
