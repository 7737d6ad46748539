name,figure,value
prach,bench_lanes,2
prach,bench_occasion_cycles,131072
prach,cell_area_um2,14271.1
prach,core_area_um2,40157.3
prach,die_area_um2,41045.5
prach,excepted_endpoints,402
prach,exceptions,19
prach,hold_slack_ns,0.009201
prach,lane_cycles_per_occasion,262144
prach,max_delays_ns,17.6667
prach,period_ns,0.666667
prach,power_mw,157.72
prach,setup_slack_ns,0.028381
prach,synth_cells,78711
prach,timed_endpoints,65814
prach,wire_length_um,513226
prach_1g6,bench_lanes,2
prach_1g6,bench_occasion_cycles,131072
prach_1g6,cell_area_um2,14597.7
prach_1g6,core_area_um2,40157.3
prach_1g6,die_area_um2,41045.5
prach_1g6,excepted_endpoints,404
prach_1g6,exceptions,19
prach_1g6,hold_slack_ns,0.009688
prach_1g6,lane_cycles_per_occasion,262144
prach_1g6,max_delays_ns,17.625
prach_1g6,occasion_time_ns,81920
prach_1g6,period_ns,0.625
prach_1g6,power_mw,169.722
prach_1g6,setup_slack_ns,0.013683
prach_1g6,synth_cells,82319
prach_1g6,timed_endpoints,67528
prach_1g6,wire_length_um,520766
prach_1lane,bench_lanes,1
prach_1lane,bench_occasion_cycles,262143
prach_1lane,cell_area_um2,9066.46
prach_1lane,core_area_um2,30024.9
prach_1lane,die_area_um2,30793.5
prach_1lane,excepted_endpoints,400
prach_1lane,exceptions,19
prach_1lane,hold_slack_ns,0.009736
prach_1lane,lane_cycles_per_occasion,262143
prach_1lane,max_delays_ns,17.6667
prach_1lane,occasion_time_ns,174762
prach_1lane,period_ns,0.666667
prach_1lane,power_mw,96.5958
prach_1lane,setup_slack_ns,0.022815
prach_1lane,synth_cells,47804
prach_1lane,timed_endpoints,46118
prach_1lane,wire_length_um,345038
prach_eco,bench_lanes,2
prach_eco,bench_occasion_cycles,131072
prach_eco,cell_area_um2,14554.1
prach_eco,core_area_um2,40157.3
prach_eco,die_area_um2,41045.5
prach_eco,excepted_endpoints,402
prach_eco,exceptions,19
prach_eco,hold_slack_ns,0.009483
prach_eco,lane_cycles_per_occasion,262144
prach_eco,max_delays_ns,17.6667
prach_eco,period_ns,0.666667
prach_eco,power_mw,157.776
prach_eco,setup_slack_ns,0.030375
prach_eco,synth_cells,78797
prach_eco,timed_endpoints,65834
prach_eco,wire_length_um,518436
prach_lp,bench_lanes,2
prach_lp,bench_occasion_cycles,131072
prach_lp,cell_area_um2,14054.4
prach_lp,core_area_um2,40157.3
prach_lp,die_area_um2,41045.5
prach_lp,excepted_endpoints,406
prach_lp,exceptions,19
prach_lp,hold_slack_ns,0.000371
prach_lp,lane_cycles_per_occasion,262144
prach_lp,max_delays_ns,17.6667
prach_lp,period_ns,0.666667
prach_lp,power_mw,151.052
prach_lp,setup_slack_ns,0.016606
prach_lp,synth_cells,78670
prach_lp,timed_endpoints,66166
prach_lp,wire_length_um,522344
prach_metal,bench_lanes,2
prach_metal,bench_occasion_cycles,131072
prach_metal,cell_area_um2,14554.1
prach_metal,core_area_um2,40157.3
prach_metal,die_area_um2,41045.5
prach_metal,excepted_endpoints,402
prach_metal,exceptions,19
prach_metal,hold_slack_ns,0.009483
prach_metal,lane_cycles_per_occasion,262144
prach_metal,max_delays_ns,17.6667
prach_metal,period_ns,0.666667
prach_metal,power_mw,157.779
prach_metal,setup_slack_ns,0.029726
prach_metal,synth_cells,78670
prach_metal,timed_endpoints,65838
prach_metal,wire_length_um,518786
