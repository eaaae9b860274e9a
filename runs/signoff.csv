name,figure,value
decorah_tmu,bench_backpressure_cycles,256
decorah_tmu,bench_cycles,34904
decorah_tmu,bench_fail_latency_cycles,7
decorah_tmu,bench_mbist_cycles,10257
decorah_tmu,bench_return_gbps,17.067
decorah_tmu,bench_return_latency_cycles,10
decorah_tmu,bench_stall_dropped_words,2071
decorah_tmu,bench_traffic_end_ns,201015
decorah_tmu,bench_traffic_start_ns,171000
decorah_tmu,bench_words_dropped_after_stall,387
decorah_tmu,cell_area_um2,151276
decorah_tmu,core_area_um2,5.99969e+06
decorah_tmu,die_area_um2,6.12527e+06
decorah_tmu,excepted_endpoints,542
decorah_tmu,exceptions,15
decorah_tmu,hold_slack_ns,0.102433
decorah_tmu,max_delays_ns,11
decorah_tmu,period_ns,7.5
decorah_tmu,power_mw,62.9078
decorah_tmu,setup_slack_ns,1.32248
decorah_tmu,synth_cells,4947
decorah_tmu,timed_endpoints,14162
decorah_tmu,wire_length_um,1.00458e+06
decorah_tmu_166mhz,bench_backpressure_cycles,256
decorah_tmu_166mhz,bench_cycles,42531
decorah_tmu_166mhz,bench_fail_latency_cycles,7
decorah_tmu_166mhz,bench_mbist_cycles,10257
decorah_tmu_166mhz,bench_return_gbps,21.333
decorah_tmu_166mhz,bench_return_latency_cycles,10
decorah_tmu_166mhz,bench_stall_dropped_words,2071
decorah_tmu_166mhz,bench_traffic_end_ns,194478
decorah_tmu_166mhz,bench_traffic_start_ns,170466
decorah_tmu_166mhz,bench_words_dropped_after_stall,387
decorah_tmu_166mhz,cell_area_um2,151276
decorah_tmu_166mhz,core_area_um2,5.99969e+06
decorah_tmu_166mhz,die_area_um2,6.12527e+06
decorah_tmu_166mhz,excepted_endpoints,542
decorah_tmu_166mhz,exceptions,15
decorah_tmu_166mhz,hold_slack_ns,0.102433
decorah_tmu_166mhz,max_delays_ns,9.5
decorah_tmu_166mhz,period_ns,6
decorah_tmu_166mhz,power_mw,76.5273
decorah_tmu_166mhz,setup_slack_ns,0.150603
decorah_tmu_166mhz,synth_cells,4947
decorah_tmu_166mhz,timed_endpoints,14162
decorah_tmu_166mhz,wire_length_um,1.00458e+06
decorah_tmu_2p,bench_backpressure_cycles,256
decorah_tmu_2p,bench_cycles,34904
decorah_tmu_2p,bench_fail_latency_cycles,7
decorah_tmu_2p,bench_mbist_cycles,10257
decorah_tmu_2p,bench_return_gbps,17.067
decorah_tmu_2p,bench_return_latency_cycles,10
decorah_tmu_2p,bench_stall_dropped_words,0
decorah_tmu_2p,bench_traffic_end_ns,201015
decorah_tmu_2p,bench_traffic_start_ns,171000
decorah_tmu_2p,bench_words_dropped_after_stall,0
decorah_tmu_2p,cell_area_um2,176140
decorah_tmu_2p,core_area_um2,6.79416e+06
decorah_tmu_2p,die_area_um2,6.92773e+06
decorah_tmu_2p,excepted_endpoints,542
decorah_tmu_2p,exceptions,15
decorah_tmu_2p,hold_slack_ns,0.087089
decorah_tmu_2p,max_delays_ns,11
decorah_tmu_2p,period_ns,7.5
decorah_tmu_2p,power_mw,64.7876
decorah_tmu_2p,setup_slack_ns,1.60826
decorah_tmu_2p,synth_cells,5279
decorah_tmu_2p,timed_endpoints,16240
decorah_tmu_2p,wire_length_um,1.20725e+06
decorah_tmu_2p_166mhz,bench_backpressure_cycles,256
decorah_tmu_2p_166mhz,bench_cycles,42531
decorah_tmu_2p_166mhz,bench_fail_latency_cycles,7
decorah_tmu_2p_166mhz,bench_mbist_cycles,10257
decorah_tmu_2p_166mhz,bench_return_gbps,21.333
decorah_tmu_2p_166mhz,bench_return_latency_cycles,10
decorah_tmu_2p_166mhz,bench_stall_dropped_words,0
decorah_tmu_2p_166mhz,bench_traffic_end_ns,194478
decorah_tmu_2p_166mhz,bench_traffic_start_ns,170466
decorah_tmu_2p_166mhz,bench_words_dropped_after_stall,0
decorah_tmu_2p_166mhz,cell_area_um2,176140
decorah_tmu_2p_166mhz,core_area_um2,6.79416e+06
decorah_tmu_2p_166mhz,die_area_um2,6.92773e+06
decorah_tmu_2p_166mhz,excepted_endpoints,542
decorah_tmu_2p_166mhz,exceptions,15
decorah_tmu_2p_166mhz,hold_slack_ns,0.087089
decorah_tmu_2p_166mhz,max_delays_ns,9.5
decorah_tmu_2p_166mhz,period_ns,6
decorah_tmu_2p_166mhz,power_mw,78.8821
decorah_tmu_2p_166mhz,setup_slack_ns,0.108263
decorah_tmu_2p_166mhz,synth_cells,5279
decorah_tmu_2p_166mhz,timed_endpoints,16240
decorah_tmu_2p_166mhz,wire_length_um,1.20725e+06
tmu_channel,bench_backpressure_cycles,256
tmu_channel,bench_cycles,34904
tmu_channel,bench_fail_latency_cycles,7
tmu_channel,bench_mbist_cycles,10257
tmu_channel,bench_return_gbps,17.067
tmu_channel,bench_return_latency_cycles,10
tmu_channel,bench_stall_dropped_words,2071
tmu_channel,bench_traffic_end_ns,201015
tmu_channel,bench_traffic_start_ns,171000
tmu_channel,bench_words_dropped_after_stall,387
tmu_channel,cell_area_um2,349889
tmu_channel,core_area_um2,1.0919e+06
tmu_channel,die_area_um2,1.13729e+06
tmu_channel,excepted_endpoints,550
tmu_channel,exceptions,17
tmu_channel,hold_slack_ns,0.115026
tmu_channel,max_delays_ns,11.5
tmu_channel,period_ns,7.5
tmu_channel,power_mw,14.166
tmu_channel,setup_slack_ns,1.69774
tmu_channel,synth_cells,15289
tmu_channel,timed_endpoints,24861
tmu_channel,wire_length_um,1.30614e+06
tmu_channel_166mhz,bench_backpressure_cycles,256
tmu_channel_166mhz,bench_cycles,42531
tmu_channel_166mhz,bench_fail_latency_cycles,7
tmu_channel_166mhz,bench_mbist_cycles,10257
tmu_channel_166mhz,bench_return_gbps,21.333
tmu_channel_166mhz,bench_return_latency_cycles,10
tmu_channel_166mhz,bench_stall_dropped_words,2071
tmu_channel_166mhz,bench_traffic_end_ns,194478
tmu_channel_166mhz,bench_traffic_start_ns,170466
tmu_channel_166mhz,bench_words_dropped_after_stall,387
tmu_channel_166mhz,cell_area_um2,349889
tmu_channel_166mhz,core_area_um2,1.0919e+06
tmu_channel_166mhz,die_area_um2,1.13729e+06
tmu_channel_166mhz,excepted_endpoints,550
tmu_channel_166mhz,exceptions,17
tmu_channel_166mhz,hold_slack_ns,0.115026
tmu_channel_166mhz,max_delays_ns,8.5
tmu_channel_166mhz,period_ns,6
tmu_channel_166mhz,power_mw,17.2699
tmu_channel_166mhz,setup_slack_ns,0.197744
tmu_channel_166mhz,synth_cells,15289
tmu_channel_166mhz,timed_endpoints,24861
tmu_channel_166mhz,wire_length_um,1.30614e+06
