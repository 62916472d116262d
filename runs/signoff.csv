name,figure,value
wdc_engine,bench_cycles,22370
wdc_engine,bench_request_latency_cycles,10
wdc_engine,bench_weights_per_cycle,24.06
wdc_engine,cell_area_um2,6547.63
wdc_engine,core_area_um2,15994.9
wdc_engine,die_area_um2,16124.7
wdc_engine,excepted_endpoints,0
wdc_engine,exceptions,2
wdc_engine,hold_slack_ns,0.010013
wdc_engine,period_ns,1
wdc_engine,power_mw,38.4146
wdc_engine,setup_slack_ns,0.02533
wdc_engine,synth_cells,33042
wdc_engine,timed_endpoints,68850
wdc_engine,wire_length_um,311011
wdc_top,bench_cycles,22370
wdc_top,bench_request_latency_cycles,10
wdc_top,bench_weights_per_cycle,24.06
wdc_top,cell_area_um2,7207.9
wdc_top,core_area_um2,138697
wdc_top,die_area_um2,138697
wdc_top,excepted_endpoints,1670
wdc_top,exceptions,15
wdc_top,hold_slack_ns,0.014158
wdc_top,max_delays_ns,1
wdc_top,multicycles,19
wdc_top,period_ns,1
wdc_top,power_mw,252.375
wdc_top,setup_slack_ns,0.022763
wdc_top,synth_cells,35455
wdc_top,timed_endpoints,87713
wdc_top,wire_length_um,634774
