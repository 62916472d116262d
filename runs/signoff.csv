name,figure,value
wdc8_engine,bench_cycles,16862
wdc8_engine,bench_request_latency_cycles,10
wdc8_engine,bench_weights_per_cycle,32
wdc8_engine,cell_area_um2,6534.6
wdc8_engine,core_area_um2,15998.4
wdc8_engine,die_area_um2,16122.2
wdc8_engine,excepted_endpoints,0
wdc8_engine,exceptions,2
wdc8_engine,hold_slack_ns,0.012084
wdc8_engine,period_ns,1
wdc8_engine,power_mw,38.0382
wdc8_engine,setup_slack_ns,0.073177
wdc8_engine,synth_cells,33042
wdc8_engine,timed_endpoints,68850
wdc8_engine,wire_length_um,289195
wdc8_top,bench_cycles,16862
wdc8_top,bench_request_latency_cycles,10
wdc8_top,bench_weights_per_cycle,32
wdc8_top,cell_area_um2,8534.61
wdc8_top,core_area_um2,179073
wdc8_top,die_area_um2,179073
wdc8_top,excepted_endpoints,1746
wdc8_top,exceptions,15
wdc8_top,hold_slack_ns,0.013053
wdc8_top,max_delays_ns,1
wdc8_top,multicycles,19
wdc8_top,period_ns,1
wdc8_top,power_mw,331.356
wdc8_top,setup_slack_ns,0.008361
wdc8_top,synth_cells,40107
wdc8_top,timed_endpoints,94121
wdc8_top,wire_length_um,920966
wdc_engine,bench_cycles,22370
wdc_engine,bench_request_latency_cycles,10
wdc_engine,bench_weights_per_cycle,24.06
wdc_engine,cell_area_um2,6394.03
wdc_engine,core_area_um2,15816.4
wdc_engine,die_area_um2,15945.2
wdc_engine,excepted_endpoints,0
wdc_engine,exceptions,2
wdc_engine,hold_slack_ns,0.010455
wdc_engine,period_ns,1
wdc_engine,power_mw,38.1219
wdc_engine,setup_slack_ns,0.033204
wdc_engine,synth_cells,33042
wdc_engine,timed_endpoints,68850
wdc_engine,wire_length_um,286179
wdc_top,bench_cycles,22370
wdc_top,bench_request_latency_cycles,10
wdc_top,bench_weights_per_cycle,24.06
wdc_top,cell_area_um2,7080.6
wdc_top,core_area_um2,137325
wdc_top,die_area_um2,137325
wdc_top,excepted_endpoints,1670
wdc_top,exceptions,15
wdc_top,hold_slack_ns,0.010709
wdc_top,max_delays_ns,1
wdc_top,multicycles,19
wdc_top,period_ns,1
wdc_top,power_mw,250.451
wdc_top,setup_slack_ns,0.023455
wdc_top,synth_cells,35503
wdc_top,timed_endpoints,87713
wdc_top,wire_length_um,640229
wdc_top_eco,bench_cycles,22370
wdc_top_eco,bench_request_latency_cycles,10
wdc_top_eco,bench_weights_per_cycle,24.06
wdc_top_eco,cell_area_um2,7419.28
wdc_top_eco,core_area_um2,137325
wdc_top_eco,die_area_um2,137325
wdc_top_eco,excepted_endpoints,1678
wdc_top_eco,exceptions,15
wdc_top_eco,hold_slack_ns,0.010694
wdc_top_eco,max_delays_ns,1
wdc_top_eco,multicycles,19
wdc_top_eco,period_ns,1
wdc_top_eco,power_mw,251.241
wdc_top_eco,setup_slack_ns,0.020138
wdc_top_eco,synth_cells,37311
wdc_top_eco,timed_endpoints,90837
wdc_top_eco,wire_length_um,676318
