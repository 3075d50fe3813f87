name,figure,value
lsq,bench_drains_per_cycle,1
lsq,bench_forward_latency_cycles,6
lsq,bench_load_lookups_per_cycle,3
lsq,bench_store_addresses_per_cycle,2
lsq,bench_store_data_per_cycle,2
lsq,cell_area_um2,13568.2
lsq,core_area_um2,27126.1
lsq,die_area_um2,27842.3
lsq,excepted_endpoints,430
lsq,exceptions,10
lsq,hold_slack_ns,-0.032628
lsq,max_delays_ns,11.176
lsq,period_ns,1.176
lsq,power_mw,132.891
lsq,setup_slack_ns,-0.31895
lsq,synth_cells,86545
lsq,timed_endpoints,50016
lsq,wire_length_um,1.4705e+06
