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
