name,figure,value
bmrx_port,bench_seed_wait_max_cycles,113
bmrx_port,bench_stamp_offset_max,1
bmrx_port,bench_stamp_offset_min,0
bmrx_port,cell_area_um2,5600.46
bmrx_port,core_area_um2,7989.4
bmrx_port,die_area_um2,8382.6
bmrx_port,excepted_endpoints,1804
bmrx_port,exceptions,37
bmrx_port,hold_slack_ns,0.00865
bmrx_port,max_delays_ns,0.95
bmrx_port,period_ns,0.709
bmrx_port,power_mw,8.07564
bmrx_port,setup_slack_ns,0.083445
bmrx_port,synth_cells,34277
bmrx_port,timed_endpoints,28102
bmrx_port,wire_length_um,193841
bmrx_top,bench_grant_wait_cycles,0
bmrx_top,bench_latency_ns,13.785
bmrx_top,bench_report_run_max,4
bmrx_top,bench_throughput_gbps,200
bmrx_top,bench_words_lost,0
bmrx_top,cell_area_um2,9251.97
bmrx_top,core_area_um2,111174
bmrx_top,die_area_um2,113091
bmrx_top,excepted_endpoints,1374
bmrx_top,exceptions,22
bmrx_top,hold_slack_ns,0.008538
bmrx_top,max_delays_ns,0.85
bmrx_top,period_ns,0.709
bmrx_top,power_mw,107.416
bmrx_top,setup_slack_ns,0.075047
bmrx_top,synth_cells,42392
bmrx_top,timed_endpoints,58546
bmrx_top,wire_length_um,619852
bmrx_top_eco,bench_grant_wait_cycles,0
bmrx_top_eco,bench_latency_ns,13.785
bmrx_top_eco,bench_report_run_max,4
bmrx_top_eco,bench_throughput_gbps,200
bmrx_top_eco,bench_words_lost,0
bmrx_top_eco,cell_area_um2,8788.74
bmrx_top_eco,core_area_um2,110651
bmrx_top_eco,die_area_um2,112560
bmrx_top_eco,excepted_endpoints,1374
bmrx_top_eco,exceptions,22
bmrx_top_eco,hold_slack_ns,0.008039
bmrx_top_eco,max_delays_ns,0.85
bmrx_top_eco,period_ns,0.709
bmrx_top_eco,power_mw,134.648
bmrx_top_eco,setup_slack_ns,0.041029
bmrx_top_eco,synth_cells,41138
bmrx_top_eco,timed_endpoints,57904
bmrx_top_eco,wire_length_um,621249
