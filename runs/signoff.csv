name,figure,value
tmu_channel,cell_area_um2,340933
tmu_channel,core_area_um2,1.09131e+06
tmu_channel,die_area_um2,1.13669e+06
tmu_channel,excepted_endpoints,560
tmu_channel,exceptions,17
tmu_channel,hold_slack_ns,0.118043
tmu_channel,max_delays_ns,11.5
tmu_channel,period_ns,7.5
tmu_channel,setup_slack_ns,0.707198
tmu_channel,synth_cells,14768
tmu_channel,timed_endpoints,25388
tmu_channel,wire_length_um,1.41389e+06
