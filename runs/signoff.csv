name,figure,value
slc_bank-func,bench_fill_lines_per_kcycle,390
slc_bank-func,bench_hits_per_kcycle,500
slc_bank-func,bench_peak_fill_lines_per_kcycle,472
slc_bank-func,bench_peak_writeback_lines_per_kcycle,471
slc_bank-func,bench_read_hit_latency_cycles,11
slc_bank-func,bench_writeback_lines_per_kcycle,264
slc_bank-func,cell_area_um2,5867.36
slc_bank-func,core_area_um2,64402
slc_bank-func,die_area_um2,64822.7
slc_bank-func,excepted_endpoints,0
slc_bank-func,exceptions,8
slc_bank-func,hold_slack_ns,0.008889
slc_bank-func,period_ns,1
slc_bank-func,power_mw,160.953
slc_bank-func,setup_slack_ns,0.023309
slc_bank-func,synth_cells,27886
slc_bank-func,timed_endpoints,74473
slc_bank-func,wire_length_um,950242
slc_slice-func,bench_fill_lines_per_kcycle,390
slc_slice-func,bench_hits_per_kcycle,500
slc_slice-func,bench_peak_fill_lines_per_kcycle,472
slc_slice-func,bench_peak_writeback_lines_per_kcycle,471
slc_slice-func,bench_read_hit_latency_cycles,11
slc_slice-func,bench_writeback_lines_per_kcycle,264
slc_slice-func,cell_area_um2,11825.7
slc_slice-func,core_area_um2,168165
slc_slice-func,die_area_um2,308198
slc_slice-func,excepted_endpoints,41578
slc_slice-func,exceptions,32
slc_slice-func,hold_slack_ns,0.00812
slc_slice-func,max_delays_ns,1
slc_slice-func,multicycles,3
slc_slice-func,period_ns,1
slc_slice-func,power_mw,731.06
slc_slice-func,setup_slack_ns,0.010406
slc_slice-func,synth_cells,43897
slc_slice-func,timed_endpoints,186373
slc_slice-func,wire_length_um,1.33387e+06
