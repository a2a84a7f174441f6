name,figure,value
pbuf,bench_cycles,16000
pbuf,bench_handle_latency_max_cycles,2
pbuf,bench_handle_latency_min_cycles,2
pbuf,bench_read_gbps,576.58
pbuf,bench_read_latency_max_cycles,6
pbuf,bench_read_latency_min_cycles,6
pbuf,bench_stall_ppm,0
pbuf,bench_write_gbps,576.58
pbuf,cell_area_um2,9744.91
pbuf,core_area_um2,64368.1
pbuf,die_area_um2,66715.8
pbuf,excepted_endpoints,2644
pbuf,exceptions,20
pbuf,handle_latency_spread_cycles,0
pbuf,hold_slack_ns,0.002537
pbuf,max_delays_ns,0.888
pbuf,period_ns,0.888
pbuf,power_mw,125.125
pbuf,read_latency_spread_cycles,0
pbuf,setup_slack_ns,0.029777
pbuf,synth_cells,44446
pbuf,timed_endpoints,69817
pbuf,wire_length_um,1.16474e+06
pbuf_1g25,bench_cycles,16000
pbuf_1g25,bench_handle_latency_max_cycles,2
pbuf_1g25,bench_handle_latency_min_cycles,2
pbuf_1g25,bench_read_gbps,576.58
pbuf_1g25,bench_read_latency_max_cycles,6
pbuf_1g25,bench_read_latency_min_cycles,6
pbuf_1g25,bench_stall_ppm,0
pbuf_1g25,bench_write_gbps,576.58
pbuf_1g25,cell_area_um2,9863.73
pbuf_1g25,core_area_um2,64368.1
pbuf_1g25,die_area_um2,66715.8
pbuf_1g25,excepted_endpoints,2642
pbuf_1g25,exceptions,20
pbuf_1g25,handle_latency_spread_cycles,0
pbuf_1g25,hold_slack_ns,0.003277
pbuf_1g25,max_delays_ns,0.8
pbuf_1g25,period_ns,0.8
pbuf_1g25,power_mw,139.336
pbuf_1g25,read_gbps_1g25,640.004
pbuf_1g25,read_latency_spread_cycles,0
pbuf_1g25,setup_slack_ns,0.012024
pbuf_1g25,synth_cells,44811
pbuf_1g25,timed_endpoints,69816
pbuf_1g25,wire_length_um,1.14777e+06
pbuf_1g25,write_gbps_1g25,640.004
pbuf_1g25_lp,bench_cycles,16000
pbuf_1g25_lp,bench_handle_latency_max_cycles,2
pbuf_1g25_lp,bench_handle_latency_min_cycles,2
pbuf_1g25_lp,bench_read_gbps,576.58
pbuf_1g25_lp,bench_read_latency_max_cycles,6
pbuf_1g25_lp,bench_read_latency_min_cycles,6
pbuf_1g25_lp,bench_stall_ppm,0
pbuf_1g25_lp,bench_write_gbps,576.58
pbuf_1g25_lp,cell_area_um2,9528.1
pbuf_1g25_lp,core_area_um2,64368.1
pbuf_1g25_lp,die_area_um2,66715.8
pbuf_1g25_lp,excepted_endpoints,2682
pbuf_1g25_lp,exceptions,20
pbuf_1g25_lp,handle_latency_spread_cycles,0
pbuf_1g25_lp,hold_slack_ns,0.002079
pbuf_1g25_lp,max_delays_ns,0.8
pbuf_1g25_lp,period_ns,0.8
pbuf_1g25_lp,power_mw,134.974
pbuf_1g25_lp,read_gbps_1g25,640.004
pbuf_1g25_lp,read_latency_spread_cycles,0
pbuf_1g25_lp,setup_slack_ns,0.010782
pbuf_1g25_lp,synth_cells,44851
pbuf_1g25_lp,timed_endpoints,69918
pbuf_1g25_lp,wire_length_um,1.18479e+06
pbuf_1g25_lp,write_gbps_1g25,640.004
pbuf_eco1,bench_cycles,16000
pbuf_eco1,bench_handle_latency_max_cycles,2
pbuf_eco1,bench_handle_latency_min_cycles,2
pbuf_eco1,bench_read_gbps,576.58
pbuf_eco1,bench_read_latency_max_cycles,6
pbuf_eco1,bench_read_latency_min_cycles,6
pbuf_eco1,bench_stall_ppm,0
pbuf_eco1,bench_write_gbps,576.58
pbuf_eco1,cell_area_um2,9744.91
pbuf_eco1,core_area_um2,64368.1
pbuf_eco1,die_area_um2,66715.8
pbuf_eco1,excepted_endpoints,2644
pbuf_eco1,exceptions,20
pbuf_eco1,handle_latency_spread_cycles,0
pbuf_eco1,hold_slack_ns,0.002488
pbuf_eco1,max_delays_ns,0.888
pbuf_eco1,period_ns,0.888
pbuf_eco1,power_mw,125.125
pbuf_eco1,read_latency_spread_cycles,0
pbuf_eco1,setup_slack_ns,0.029777
pbuf_eco1,synth_cells,44763
pbuf_eco1,timed_endpoints,69817
pbuf_eco1,wire_length_um,1.16474e+06
pbuf_eco2,bench_cycles,16000
pbuf_eco2,bench_handle_latency_max_cycles,2
pbuf_eco2,bench_handle_latency_min_cycles,2
pbuf_eco2,bench_read_gbps,576.58
pbuf_eco2,bench_read_latency_max_cycles,6
pbuf_eco2,bench_read_latency_min_cycles,6
pbuf_eco2,bench_stall_ppm,0
pbuf_eco2,bench_write_gbps,576.58
pbuf_eco2,cell_area_um2,9907.91
pbuf_eco2,cell_power_mw,41.8709
pbuf_eco2,core_area_um2,64368.1
pbuf_eco2,die_area_um2,66715.8
pbuf_eco2,excepted_endpoints,3066
pbuf_eco2,exceptions,20
pbuf_eco2,handle_latency_spread_cycles,0
pbuf_eco2,hold_slack_ns,0.004282
pbuf_eco2,max_delays_ns,0.888
pbuf_eco2,period_ns,0.888
pbuf_eco2,power_mw,125.332
pbuf_eco2,read_latency_spread_cycles,0
pbuf_eco2,setup_slack_ns,0.029576
pbuf_eco2,synth_cells,56038
pbuf_eco2,timed_endpoints,70325
pbuf_eco2,wire_length_um,1.18857e+06
pbuf_m64,bench_cycles,16000
pbuf_m64,bench_handle_latency_max_cycles,2
pbuf_m64,bench_handle_latency_min_cycles,2
pbuf_m64,bench_read_gbps,576.58
pbuf_m64,bench_read_latency_max_cycles,6
pbuf_m64,bench_read_latency_min_cycles,6
pbuf_m64,bench_stall_ppm,0
pbuf_m64,bench_write_gbps,576.58
pbuf_m64,cell_area_um2,9607.24
pbuf_m64,cell_power_mw,38.1231
pbuf_m64,core_area_um2,64368.1
pbuf_m64,die_area_um2,66715.8
pbuf_m64,excepted_endpoints,2674
pbuf_m64,exceptions,20
pbuf_m64,handle_latency_spread_cycles,0
pbuf_m64,hold_slack_ns,0.002088
pbuf_m64,max_delays_ns,0.888
pbuf_m64,period_ns,0.888
pbuf_m64,power_mw,204.157
pbuf_m64,read_latency_spread_cycles,0
pbuf_m64,setup_slack_ns,0.015455
pbuf_m64,synth_cells,44584
pbuf_m64,timed_endpoints,70232
pbuf_m64,wire_length_um,1.1375e+06
pbuf_sq,bench_cycles,16000
pbuf_sq,bench_handle_latency_max_cycles,2
pbuf_sq,bench_handle_latency_min_cycles,2
pbuf_sq,bench_read_gbps,576.58
pbuf_sq,bench_read_latency_max_cycles,6
pbuf_sq,bench_read_latency_min_cycles,6
pbuf_sq,bench_stall_ppm,0
pbuf_sq,bench_write_gbps,576.58
pbuf_sq,cell_area_um2,9394.13
pbuf_sq,core_area_um2,64455.6
pbuf_sq,die_area_um2,66667.7
pbuf_sq,excepted_endpoints,2674
pbuf_sq,exceptions,20
pbuf_sq,handle_latency_spread_cycles,0
pbuf_sq,hold_slack_ns,0.002888
pbuf_sq,max_delays_ns,0.888
pbuf_sq,period_ns,0.888
pbuf_sq,power_mw,115.825
pbuf_sq,read_latency_spread_cycles,0
pbuf_sq,setup_slack_ns,0.01724
pbuf_sq,synth_cells,44967
pbuf_sq,timed_endpoints,69912
pbuf_sq,wire_length_um,913873
