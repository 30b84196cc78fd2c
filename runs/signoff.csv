name,figure,value
crossing_bank,bench_a_burst_gbps,140.81
crossing_bank,bench_ab_gbps,128
crossing_bank,bench_ba_gbps,127.97
crossing_bank,cell_area_um2,3360.03
crossing_bank,core_area_um2,8398.08
crossing_bank,die_area_um2,8822.65
crossing_bank,excepted_endpoints,1364
crossing_bank,exceptions,14
crossing_bank,hold_slack_ns,0.003457
crossing_bank,max_delays_ns,0.909
crossing_bank,period_ns,0.909
crossing_bank,power_mw,42.9985
crossing_bank,setup_slack_ns,0.014559
crossing_bank,synth_cells,16749
crossing_bank,timed_endpoints,21532
crossing_bank,wire_length_um,115955
gulch_idb,bench_a_burst_gbps,140.81
gulch_idb,bench_ab_gbps,128
gulch_idb,bench_ba_gbps,127.97
gulch_idb,cell_area_um2,8388.3
gulch_idb,core_area_um2,96836.9
gulch_idb,die_area_um2,98994.7
gulch_idb,excepted_endpoints,4016
gulch_idb,exceptions,30
gulch_idb,hold_slack_ns,0.008078
gulch_idb,max_delays_ns,6.909
gulch_idb,period_ns,0.909
gulch_idb,power_mw,208.636
gulch_idb,setup_slack_ns,0.036812
gulch_idb,synth_cells,31609
gulch_idb,timed_endpoints,55257
gulch_idb,wire_length_um,966917
gulch_idb-eco1,bench_a_burst_gbps,140.81
gulch_idb-eco1,bench_ab_gbps,128
gulch_idb-eco1,bench_ba_gbps,127.97
gulch_idb-eco1,cell_area_um2,8406.65
gulch_idb-eco1,core_area_um2,96836.9
gulch_idb-eco1,die_area_um2,98994.7
gulch_idb-eco1,excepted_endpoints,4016
gulch_idb-eco1,exceptions,30
gulch_idb-eco1,hold_slack_ns,0.007531
gulch_idb-eco1,max_delays_ns,6.909
gulch_idb-eco1,period_ns,0.909
gulch_idb-eco1,power_mw,208.649
gulch_idb-eco1,setup_slack_ns,0.036376
gulch_idb-eco1,synth_cells,31637
gulch_idb-eco1,timed_endpoints,55257
gulch_idb-eco1,wire_length_um,976295
