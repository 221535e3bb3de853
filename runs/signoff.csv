name,figure,value
bmrx_port,bench_grant_wait_cycles,0
bmrx_port,bench_latency_ns,13.785
bmrx_port,bench_report_run_max,4
bmrx_port,bench_throughput_gbps,200
bmrx_port,bench_words_lost,0
bmrx_port,cell_area_um2,5634.34
bmrx_port,core_area_um2,7994.8
bmrx_port,die_area_um2,8388.11
bmrx_port,excepted_endpoints,1800
bmrx_port,exceptions,37
bmrx_port,hold_slack_ns,0.007204
bmrx_port,max_delays_ns,0.95
bmrx_port,period_ns,0.709
bmrx_port,power_mw,10.0844
bmrx_port,setup_slack_ns,0.067119
bmrx_port,synth_cells,36260
bmrx_port,timed_endpoints,26574
bmrx_port,wire_length_um,194411
bmrx_top,bench_grant_wait_cycles,0
bmrx_top,bench_latency_ns,13.785
bmrx_top,bench_report_run_max,4
bmrx_top,bench_throughput_gbps,200
bmrx_top,bench_words_lost,0
bmrx_top,cell_area_um2,8421.54
bmrx_top,core_area_um2,111174
bmrx_top,die_area_um2,113091
bmrx_top,excepted_endpoints,1374
bmrx_top,exceptions,22
bmrx_top,hold_slack_ns,0.007773
bmrx_top,max_delays_ns,0.85
bmrx_top,period_ns,0.709
bmrx_top,power_mw,134.08
bmrx_top,setup_slack_ns,0.074496
bmrx_top,synth_cells,41283
bmrx_top,timed_endpoints,57252
bmrx_top,wire_length_um,603719
