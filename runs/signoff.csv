name,figure,value
mvr,bench_cycles_per_vector,205
mvr,cell_area_um2,8882.98
mvr,core_area_um2,31296.8
mvr,die_area_um2,32087.7
mvr,excepted_endpoints,516
mvr,exceptions,13
mvr,hold_slack_ns,0.002949
mvr,max_delays_ns,0.8417
mvr,period_ns,0.8417
mvr,power_mw,51.8452
mvr,setup_slack_ns,0.147115
mvr,synth_cells,46803
mvr,timed_endpoints,63327
mvr,wire_length_um,319557
mvr_4k144,bench_cycles_per_vector,205
mvr_4k144,cell_area_um2,8882.98
mvr_4k144,core_area_um2,31296.8
mvr_4k144,die_area_um2,32087.7
mvr_4k144,excepted_endpoints,516
mvr_4k144,exceptions,13
mvr_4k144,hold_slack_ns,0.002949
mvr_4k144,max_delays_ns,0.7014
mvr_4k144,period_ns,0.7014
mvr_4k144,power_mw,62.2559
mvr_4k144,setup_slack_ns,0.024541
mvr_4k144,synth_cells,46803
mvr_4k144,timed_endpoints,63327
mvr_4k144,wire_length_um,319557
mvr_eco1,bench_cycles_per_vector,205
mvr_eco1,cell_area_um2,9025.66
mvr_eco1,core_area_um2,31296.8
mvr_eco1,die_area_um2,32087.7
mvr_eco1,excepted_endpoints,516
mvr_eco1,exceptions,13
mvr_eco1,hold_slack_ns,0.009515
mvr_eco1,max_delays_ns,0.8417
mvr_eco1,period_ns,0.8417
mvr_eco1,power_mw,56.8722
mvr_eco1,setup_slack_ns,0.071096
mvr_eco1,synth_cells,50246
mvr_eco1,timed_endpoints,60603
mvr_eco1,wire_length_um,331377
mvr_eco2,bench_cycles_per_vector,205
mvr_eco2,cell_area_um2,8886.15
mvr_eco2,core_area_um2,31296.8
mvr_eco2,die_area_um2,32087.7
mvr_eco2,excepted_endpoints,520
mvr_eco2,exceptions,13
mvr_eco2,hold_slack_ns,0.002929
mvr_eco2,max_delays_ns,0.8417
mvr_eco2,period_ns,0.8417
mvr_eco2,power_mw,51.8456
mvr_eco2,setup_slack_ns,0.149454
mvr_eco2,synth_cells,46855
mvr_eco2,timed_endpoints,63342
mvr_eco2,wire_length_um,319990
mvr_eco2_4k144,bench_cycles_per_vector,205
mvr_eco2_4k144,cell_area_um2,8886.15
mvr_eco2_4k144,core_area_um2,31296.8
mvr_eco2_4k144,die_area_um2,32087.7
mvr_eco2_4k144,excepted_endpoints,520
mvr_eco2_4k144,exceptions,13
mvr_eco2_4k144,hold_slack_ns,0.002929
mvr_eco2_4k144,max_delays_ns,0.7014
mvr_eco2_4k144,period_ns,0.7014
mvr_eco2_4k144,power_mw,62.2564
mvr_eco2_4k144,setup_slack_ns,0.021376
mvr_eco2_4k144,synth_cells,46855
mvr_eco2_4k144,timed_endpoints,63342
mvr_eco2_4k144,wire_length_um,319990
mvr_eco3,bench_cycles_per_vector,205
mvr_eco3,cell_area_um2,8884.47
mvr_eco3,core_area_um2,31296.8
mvr_eco3,die_area_um2,32087.7
mvr_eco3,excepted_endpoints,516
mvr_eco3,exceptions,13
mvr_eco3,hold_slack_ns,0.00295
mvr_eco3,max_delays_ns,0.8417
mvr_eco3,period_ns,0.8417
mvr_eco3,power_mw,51.8455
mvr_eco3,setup_slack_ns,0.147115
mvr_eco3,synth_cells,47173
mvr_eco3,timed_endpoints,63332
mvr_eco3,wire_length_um,319670
mvr_eco3_4k144,bench_cycles_per_vector,205
mvr_eco3_4k144,cell_area_um2,8884.47
mvr_eco3_4k144,core_area_um2,31296.8
mvr_eco3_4k144,die_area_um2,32087.7
mvr_eco3_4k144,excepted_endpoints,516
mvr_eco3_4k144,exceptions,13
mvr_eco3_4k144,hold_slack_ns,0.00295
mvr_eco3_4k144,max_delays_ns,0.7014
mvr_eco3_4k144,period_ns,0.7014
mvr_eco3_4k144,power_mw,62.2562
mvr_eco3_4k144,setup_slack_ns,0.024541
mvr_eco3_4k144,synth_cells,47173
mvr_eco3_4k144,timed_endpoints,63332
mvr_eco3_4k144,wire_length_um,319670
