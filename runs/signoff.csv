name,figure,value
slc_bank-func,bench_fill_lines_per_kcycle,381
slc_bank-func,bench_hits_per_kcycle,500
slc_bank-func,bench_one_bank_hits_per_kcycle,500
slc_bank-func,bench_peak_fill_lines_per_kcycle,473
slc_bank-func,bench_peak_writeback_lines_per_kcycle,473
slc_bank-func,bench_read_hit_latency_cycles,11
slc_bank-func,bench_writeback_lines_per_kcycle,275
slc_bank-func,cell_area_um2,5839.29
slc_bank-func,core_area_um2,64402
slc_bank-func,die_area_um2,64822.7
slc_bank-func,excepted_endpoints,0
slc_bank-func,exceptions,8
slc_bank-func,hold_slack_ns,0.008958
slc_bank-func,period_ns,1
slc_bank-func,power_mw,160.822
slc_bank-func,setup_slack_ns,0.010571
slc_bank-func,synth_cells,27860
slc_bank-func,timed_endpoints,74473
slc_bank-func,wire_length_um,957236
slc_slice-func,bench_fill_lines_per_kcycle,381
slc_slice-func,bench_hits_per_kcycle,500
slc_slice-func,bench_one_bank_hits_per_kcycle,500
slc_slice-func,bench_peak_fill_lines_per_kcycle,473
slc_slice-func,bench_peak_writeback_lines_per_kcycle,473
slc_slice-func,bench_read_hit_latency_cycles,11
slc_slice-func,bench_writeback_lines_per_kcycle,275
slc_slice-func,cell_area_um2,13715
slc_slice-func,core_area_um2,168000
slc_slice-func,die_area_um2,307983
slc_slice-func,excepted_endpoints,50236
slc_slice-func,exceptions,33
slc_slice-func,hold_slack_ns,0.004685
slc_slice-func,max_delays_ns,1
slc_slice-func,multicycles,8
slc_slice-func,period_ns,1
slc_slice-func,power_mw,730.963
slc_slice-func,setup_slack_ns,0.004246
slc_slice-func,synth_cells,50454
slc_slice-func,timed_endpoints,225119
slc_slice-func,wire_length_um,1.52735e+06
