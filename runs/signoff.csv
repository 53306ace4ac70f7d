name,figure,value
tcam_bank,bench_hv_latency_max_cycles,2
tcam_bank,bench_hv_latency_min_cycles,2
tcam_bank,bench_latency_max_cycles,14
tcam_bank,bench_latency_min_cycles,14
tcam_bank,bench_lookup_rate,1
tcam_bank,cell_area_um2,2968.66
tcam_bank,core_area_um2,38235.1
tcam_bank,die_area_um2,38235.1
tcam_bank,excepted_endpoints,0
tcam_bank,exceptions,4
tcam_bank,hold_slack_ns,0.004049
tcam_bank,period_ns,0.76923
tcam_bank,power_mw,88.4678
tcam_bank,setup_slack_ns,0.029366
tcam_bank,synth_cells,12182
tcam_bank,timed_endpoints,20438
tcam_bank,wire_length_um,440613
tcam_slice,bench_hv_latency_max_cycles,2
tcam_slice,bench_hv_latency_min_cycles,2
tcam_slice,bench_latency_max_cycles,14
tcam_slice,bench_latency_min_cycles,14
tcam_slice,bench_lookup_rate,1
tcam_slice,cell_area_um2,2896.93
tcam_slice,core_area_um2,182464
tcam_slice,die_area_um2,182464
tcam_slice,excepted_endpoints,1740
tcam_slice,exceptions,11
tcam_slice,hold_slack_ns,0.008856
tcam_slice,latency_spread_cycles,0
tcam_slice,max_delays_ns,10.7692
tcam_slice,period_ns,0.76923
tcam_slice,power_mw,381.428
tcam_slice,setup_slack_ns,0.010437
tcam_slice,synth_cells,6119
tcam_slice,timed_endpoints,13648
tcam_slice,wire_length_um,514999
