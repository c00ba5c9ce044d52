name,figure,value
lanner_d2d,bench_release_latency_ns,11.349
lanner_d2d,bench_rx_link_cycles_per_store,2.5
lanner_d2d,bench_tx_link_cycles_per_store,2.5
lanner_d2d,bench_workload_end_ns,5737.3
lanner_d2d,bench_workload_start_ns,3237
lanner_d2d,cell_area_um2,9284.31
lanner_d2d,core_area_um2,26183.3
lanner_d2d,die_area_um2,26901.8
lanner_d2d,excepted_endpoints,3910
lanner_d2d,exceptions,8
lanner_d2d,hold_slack_ns,0.005017
lanner_d2d,max_delays_ns,1.141
lanner_d2d,multicycles,-1
lanner_d2d,period_ns,0.941
lanner_d2d,power_mw,168.633
lanner_d2d,setup_slack_ns,0.004509
lanner_d2d,synth_cells,43201
lanner_d2d,timed_endpoints,60560
lanner_d2d,wire_length_um,493067
lanner_d2d_1_4,bench_release_latency_ns,11.349
lanner_d2d_1_4,bench_rx_link_cycles_per_store,2.5
lanner_d2d_1_4,bench_tx_link_cycles_per_store,2.5
lanner_d2d_1_4,bench_workload_end_ns,5737.3
lanner_d2d_1_4,bench_workload_start_ns,3237
lanner_d2d_1_4,cell_area_um2,9312.01
lanner_d2d_1_4,core_area_um2,26183.3
lanner_d2d_1_4,die_area_um2,26901.8
lanner_d2d_1_4,excepted_endpoints,3838
lanner_d2d_1_4,exceptions,8
lanner_d2d_1_4,hold_slack_ns,0.002095
lanner_d2d_1_4,max_delays_ns,1.141
lanner_d2d_1_4,multicycles,-1
lanner_d2d_1_4,period_ns,0.941
lanner_d2d_1_4,power_mw,168.659
lanner_d2d_1_4,setup_slack_ns,0.006392
lanner_d2d_1_4,synth_cells,43127
lanner_d2d_1_4,timed_endpoints,60364
lanner_d2d_1_4,wire_length_um,491883
lanner_d2d_eco1,bench_release_latency_ns,11.349
lanner_d2d_eco1,bench_rx_link_cycles_per_store,2.499
lanner_d2d_eco1,bench_tx_link_cycles_per_store,2.5
lanner_d2d_eco1,bench_workload_end_ns,5726
lanner_d2d_eco1,bench_workload_start_ns,3226.7
lanner_d2d_eco1,cell_area_um2,9613
lanner_d2d_eco1,core_area_um2,26183.3
lanner_d2d_eco1,die_area_um2,26901.8
lanner_d2d_eco1,excepted_endpoints,3810
lanner_d2d_eco1,exceptions,7
lanner_d2d_eco1,hold_slack_ns,0.002106
lanner_d2d_eco1,max_delays_ns,0.941
lanner_d2d_eco1,multicycles,-1
lanner_d2d_eco1,period_ns,0.941
lanner_d2d_eco1,power_mw,168.826
lanner_d2d_eco1,setup_slack_ns,0.0081
lanner_d2d_eco1,synth_cells,42756
lanner_d2d_eco1,timed_endpoints,57888
lanner_d2d_eco1,wire_length_um,469338
