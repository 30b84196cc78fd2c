name,figure,value
crossing_bank,bench_a_burst_gbps,140.81
crossing_bank,bench_ab_gbps,128
crossing_bank,bench_ba_gbps,127.97
crossing_bank,cell_area_um2,3266.36
crossing_bank,core_area_um2,8398.08
crossing_bank,die_area_um2,8822.65
crossing_bank,excepted_endpoints,1364
crossing_bank,exceptions,14
crossing_bank,hold_slack_ns,0.006455
crossing_bank,max_delays_ns,0.909
crossing_bank,period_ns,0.909
crossing_bank,power_mw,42.914
crossing_bank,setup_slack_ns,0.011403
crossing_bank,synth_cells,16749
crossing_bank,timed_endpoints,21532
crossing_bank,wire_length_um,113835
gulch_idb,bench_a_burst_gbps,140.81
gulch_idb,bench_ab_gbps,128
gulch_idb,bench_ba_gbps,127.97
gulch_idb,cell_area_um2,7787.85
gulch_idb,core_area_um2,96836.9
gulch_idb,die_area_um2,98994.7
gulch_idb,excepted_endpoints,4016
gulch_idb,exceptions,30
gulch_idb,hold_slack_ns,0.007204
gulch_idb,max_delays_ns,6.909
gulch_idb,period_ns,0.909
gulch_idb,power_mw,206.579
gulch_idb,setup_slack_ns,0.011688
gulch_idb,synth_cells,31637
gulch_idb,timed_endpoints,55257
gulch_idb,wire_length_um,983151
