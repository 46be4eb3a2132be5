# Top of the slice: outline, layers, pins and scan

slc_slice_DESIGN_TOP         := slc_slice
slc_slice_RTL_DIRS           := rtl/common rtl/top
slc_slice_BLACK_BOXES        := slc_bank
slc_slice_DIE_WIDTH          := 560.0
slc_slice_DIE_HEIGHT         := 550.0
slc_slice_MIN_ROUTING_LAYER  := M2
slc_slice_MAX_ROUTING_LAYER  := M7
slc_slice_PIN_EDGE           := top
slc_slice_PIN_LAYERS         := M5 M7
slc_slice_SUPPLY_PIN_LAYER   := M9
slc_slice_SCAN_CHAINS        := 4
slc_slice_SCAN_EXCLUDE       := u_clkgen.* u_tap.* u_ahb* *sync*.stage_first*
slc_slice_UTILIZATION        := 0.60
slc_slice_PLACE_DENSITY      := 0.60
slc_slice_MACRO_KEEPOUT      := 2.0
