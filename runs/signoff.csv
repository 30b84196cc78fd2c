name,figure,value
crossing_bank,bench_a_burst_gbps,153.66
crossing_bank,bench_ab_gbps,128
crossing_bank,bench_ba_gbps,128.13
crossing_bank,cell_area_um2,3281.91
crossing_bank,core_area_um2,8398.08
crossing_bank,die_area_um2,8822.65
crossing_bank,excepted_endpoints,1364
crossing_bank,exceptions,14
crossing_bank,hold_slack_ns,0.006227
crossing_bank,max_delays_ns,0.833
crossing_bank,period_ns,0.833
crossing_bank,power_mw,44.3868
crossing_bank,setup_slack_ns,0.014382
crossing_bank,synth_cells,16913
crossing_bank,timed_endpoints,21564
crossing_bank,wire_length_um,113804
crossing_bank_vertical,bench_a_burst_gbps,153.66
crossing_bank_vertical,bench_ab_gbps,128
crossing_bank_vertical,bench_ba_gbps,128.13
crossing_bank_vertical,cell_area_um2,3272.39
crossing_bank_vertical,core_area_um2,8398.08
crossing_bank_vertical,die_area_um2,8822.65
crossing_bank_vertical,excepted_endpoints,1364
crossing_bank_vertical,exceptions,14
crossing_bank_vertical,hold_slack_ns,0.006776
crossing_bank_vertical,max_delays_ns,0.833
crossing_bank_vertical,period_ns,0.833
crossing_bank_vertical,power_mw,44.5402
crossing_bank_vertical,setup_slack_ns,0.012167
crossing_bank_vertical,synth_cells,16913
crossing_bank_vertical,timed_endpoints,21564
crossing_bank_vertical,wire_length_um,122307
gulch_idb,bench_a_burst_gbps,153.66
gulch_idb,bench_ab_gbps,128
gulch_idb,bench_ba_gbps,128.13
gulch_idb,cell_area_um2,7811.4
gulch_idb,core_area_um2,96836.9
gulch_idb,die_area_um2,98994.7
gulch_idb,excepted_endpoints,4016
gulch_idb,exceptions,30
gulch_idb,hold_slack_ns,0.005063
gulch_idb,max_delays_ns,6.833
gulch_idb,period_ns,0.833
gulch_idb,power_mw,213.739
gulch_idb,setup_slack_ns,0.009868
gulch_idb,synth_cells,31967
gulch_idb,timed_endpoints,55273
gulch_idb,wire_length_um,970625
gulch_idb_vertical,bench_a_burst_gbps,153.66
gulch_idb_vertical,bench_ab_gbps,128
gulch_idb_vertical,bench_ba_gbps,128.13
gulch_idb_vertical,cell_area_um2,7930.7
gulch_idb_vertical,core_area_um2,96836.9
gulch_idb_vertical,die_area_um2,98994.7
gulch_idb_vertical,excepted_endpoints,4016
gulch_idb_vertical,exceptions,30
gulch_idb_vertical,hold_slack_ns,0.00633
gulch_idb_vertical,max_delays_ns,6.833
gulch_idb_vertical,period_ns,0.833
gulch_idb_vertical,power_mw,214.725
gulch_idb_vertical,setup_slack_ns,0.010166
gulch_idb_vertical,synth_cells,31967
gulch_idb_vertical,timed_endpoints,55273
gulch_idb_vertical,wire_length_um,975853
