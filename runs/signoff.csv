name,figure,value
tmu_channel,bench_backpressure_cycles,256
tmu_channel,bench_cycles,34904
tmu_channel,bench_fail_latency_cycles,7
tmu_channel,bench_return_gbps,17.067
tmu_channel,bench_return_latency_cycles,10
tmu_channel,bench_traffic_end_ns,201015
tmu_channel,bench_traffic_start_ns,171000
tmu_channel,bench_words_dropped_after_stall,387
tmu_channel,cell_area_um2,345582
tmu_channel,core_area_um2,1.0919e+06
tmu_channel,die_area_um2,1.13729e+06
tmu_channel,excepted_endpoints,560
tmu_channel,exceptions,17
tmu_channel,hold_slack_ns,0.123097
tmu_channel,max_delays_ns,11.5
tmu_channel,period_ns,7.5
tmu_channel,power_mw,14.1592
tmu_channel,setup_slack_ns,1.09126
tmu_channel,synth_cells,14802
tmu_channel,timed_endpoints,25639
tmu_channel,wire_length_um,1.51143e+06
