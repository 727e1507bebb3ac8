name,figure,value
iarb,bench_cycles,6402
iarb,bench_flit_rate_pct,100
iarb,bench_read_latency_cycles,6
iarb,cell_area_um2,9001.2
iarb,core_area_um2,25693.7
iarb,die_area_um2,26420.7
iarb,excepted_endpoints,196
iarb,exceptions,15
iarb,hold_slack_ns,0.00836
iarb,max_delays_ns,16.176
iarb,period_ns,1.176
iarb,power_mw,151.458
iarb,setup_slack_ns,0.117265
iarb,synth_cells,45556
iarb,timed_endpoints,56930
iarb,wire_length_um,675894
iarb_compact,bench_cycles,6402
iarb_compact,bench_flit_rate_pct,100
iarb_compact,bench_read_latency_cycles,6
iarb_compact,cell_area_um2,9012.73
iarb_compact,core_area_um2,14591.9
iarb_compact,die_area_um2,21035.7
iarb_compact,excepted_endpoints,204
iarb_compact,exceptions,15
iarb_compact,hold_slack_ns,0.009672
iarb_compact,max_delays_ns,16.176
iarb_compact,period_ns,1.176
iarb_compact,power_mw,151.041
iarb_compact,setup_slack_ns,0.103907
iarb_compact,synth_cells,45150
iarb_compact,timed_endpoints,56950
iarb_compact,wire_length_um,615291
iarb_fast,bench_cycles,6450
iarb_fast,bench_flit_rate_pct,100
iarb_fast,bench_read_latency_cycles,6
iarb_fast,cell_area_um2,9391.65
iarb_fast,core_area_um2,14591.9
iarb_fast,die_area_um2,21035.7
iarb_fast,excepted_endpoints,206
iarb_fast,exceptions,15
iarb_fast,hold_slack_ns,0.009951
iarb_fast,max_delays_ns,16
iarb_fast,period_ns,1
iarb_fast,power_mw,119.121
iarb_fast,setup_slack_ns,0.073579
iarb_fast,synth_cells,44996
iarb_fast,timed_endpoints,57025
iarb_fast,wire_length_um,629868
iarb_quiesce,bench_cycles,6402
iarb_quiesce,bench_flit_rate_pct,100
iarb_quiesce,bench_read_latency_cycles,6
iarb_quiesce,cell_area_um2,9001.2
iarb_quiesce,core_area_um2,25693.7
iarb_quiesce,die_area_um2,26420.7
iarb_quiesce,excepted_endpoints,204
iarb_quiesce,exceptions,15
iarb_quiesce,hold_slack_ns,0.008331
iarb_quiesce,max_delays_ns,16.176
iarb_quiesce,period_ns,1.176
iarb_quiesce,power_mw,151.472
iarb_quiesce,setup_slack_ns,0.10178
iarb_quiesce,synth_cells,45150
iarb_quiesce,timed_endpoints,56940
iarb_quiesce,wire_length_um,679482
