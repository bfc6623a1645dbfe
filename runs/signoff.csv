name,figure,value
heze_cfu,bench_cluster_interval,68
heze_cfu,bench_fit_engines,1
heze_cfu,cell_area_um2,966389
heze_cfu,core_area_um2,2.64793e+06
heze_cfu,die_area_um2,2.72108e+06
heze_cfu,engine_cycles_per_cluster,68
heze_cfu,excepted_endpoints,488
heze_cfu,exceptions,18
heze_cfu,hold_slack_ns,0.055836
heze_cfu,max_delays_ns,57.142
heze_cfu,period_ns,7.142
heze_cfu,power_mw,36.128
heze_cfu,setup_slack_ns,0.111043
heze_cfu,synth_cells,33613
heze_cfu,timed_endpoints,32454
heze_cfu,wire_length_um,2.81742e+06
heze_cfu_dual,bench_cluster_interval,33.86
heze_cfu_dual,bench_fit_engines,2
heze_cfu_dual,cell_area_um2,1.2989e+06
heze_cfu_dual,core_area_um2,3.10169e+06
heze_cfu_dual,die_area_um2,3.18082e+06
heze_cfu_dual,excepted_endpoints,504
heze_cfu_dual,exceptions,18
heze_cfu_dual,hold_slack_ns,0.055902
heze_cfu_dual,max_delays_ns,57.142
heze_cfu_dual,period_ns,7.142
heze_cfu_dual,power_mw,39.07
heze_cfu_dual,setup_slack_ns,0.074968
heze_cfu_dual,synth_cells,50330
heze_cfu_dual,timed_endpoints,42708
heze_cfu_dual,wire_length_um,4.01877e+06
heze_cfu_eco,bench_cluster_interval,68
heze_cfu_eco,bench_fit_engines,1
heze_cfu_eco,cell_area_um2,966389
heze_cfu_eco,core_area_um2,2.64793e+06
heze_cfu_eco,die_area_um2,2.72108e+06
heze_cfu_eco,engine_cycles_per_cluster,68
heze_cfu_eco,excepted_endpoints,488
heze_cfu_eco,exceptions,18
heze_cfu_eco,hold_slack_ns,0.055841
heze_cfu_eco,max_delays_ns,57.142
heze_cfu_eco,period_ns,7.142
heze_cfu_eco,power_mw,36.1282
heze_cfu_eco,setup_slack_ns,0.111043
heze_cfu_eco,synth_cells,33775
heze_cfu_eco,timed_endpoints,32457
heze_cfu_eco,wire_length_um,2.81842e+06
