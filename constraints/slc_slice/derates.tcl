# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Buffer register files
# The macros have a typical view only, so we widen their derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
