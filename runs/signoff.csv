name,figure,value
pbuf,bench_cycles,16000
pbuf,bench_handle_latency_max_cycles,2
pbuf,bench_handle_latency_min_cycles,2
pbuf,bench_read_gbps,576.58
pbuf,bench_read_latency_max_cycles,6
pbuf,bench_read_latency_min_cycles,6
pbuf,bench_stall_ppm,0
pbuf,bench_write_gbps,576.58
pbuf,cell_area_um2,10349.4
pbuf,core_area_um2,64445.2
pbuf,die_area_um2,66794.8
pbuf,excepted_endpoints,2644
pbuf,exceptions,20
pbuf,handle_latency_spread_cycles,0
pbuf,hold_slack_ns,0.002394
pbuf,max_delays_ns,0.888
pbuf,period_ns,0.888
pbuf,power_mw,123.65
pbuf,read_latency_spread_cycles,0
pbuf,setup_slack_ns,0.019372
pbuf,synth_cells,42229
pbuf,timed_endpoints,69817
pbuf,wire_length_um,1.22116e+06
