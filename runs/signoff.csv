name,figure,value
heze_cfu,bench_cluster_interval,68
heze_cfu,bench_fit_engines,1
heze_cfu,cell_area_um2,972642
heze_cfu,core_area_um2,2.64793e+06
heze_cfu,die_area_um2,2.72108e+06
heze_cfu,engine_cycles_per_cluster,68
heze_cfu,excepted_endpoints,490
heze_cfu,exceptions,18
heze_cfu,hold_slack_ns,0.064413
heze_cfu,max_delays_ns,57.142
heze_cfu,period_ns,7.142
heze_cfu,power_mw,37.4934
heze_cfu,setup_slack_ns,0.00998
heze_cfu,synth_cells,33613
heze_cfu,timed_endpoints,32420
heze_cfu,wire_length_um,2.73356e+06
