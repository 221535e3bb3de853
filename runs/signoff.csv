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
