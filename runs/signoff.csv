name,figure,value
queich_usbl,bench_bist_cycles,5208
queich_usbl,bench_corr_cycles,2330
queich_usbl,bench_power_from_ns,1.88407e+07
queich_usbl,bench_power_to_ns,2.55822e+07
queich_usbl,bench_steer_cycles,673
queich_usbl,cell_area_um2,1.01761e+06
queich_usbl,core_area_um2,4.44662e+06
queich_usbl,die_area_um2,7.96368e+06
queich_usbl,excepted_endpoints,596
queich_usbl,exceptions,17
queich_usbl,hold_slack_ns,0.092342
queich_usbl,max_delays_ns,61.666
queich_usbl,period_ns,8.333
queich_usbl,power_mw,52.5499
queich_usbl,setup_slack_ns,0.126994
queich_usbl,synth_cells,48412
queich_usbl,timed_endpoints,104210
queich_usbl,wire_length_um,3.78771e+06
queich_usbl_1p2,bench_bist_cycles,5208
queich_usbl_1p2,bench_corr_cycles,2330
queich_usbl_1p2,bench_power_from_ns,1.88407e+07
queich_usbl_1p2,bench_power_to_ns,2.55822e+07
queich_usbl_1p2,bench_steer_cycles,673
queich_usbl_1p2,cell_area_um2,1.01811e+06
queich_usbl_1p2,core_area_um2,4.44662e+06
queich_usbl_1p2,die_area_um2,7.96368e+06
queich_usbl_1p2,excepted_endpoints,596
queich_usbl_1p2,exceptions,17
queich_usbl_1p2,hold_slack_ns,0.101379
queich_usbl_1p2,max_delays_ns,61.666
queich_usbl_1p2,period_ns,8.333
queich_usbl_1p2,power_mw,52.5576
queich_usbl_1p2,setup_slack_ns,-3.95868
queich_usbl_1p2,synth_cells,48072
queich_usbl_1p2,timed_endpoints,104250
queich_usbl_1p2,wire_length_um,3.80105e+06
queich_usbl_1p3,bench_bist_cycles,5208
queich_usbl_1p3,bench_corr_cycles,2330
queich_usbl_1p3,bench_power_from_ns,1.88407e+07
queich_usbl_1p3,bench_power_to_ns,2.55822e+07
queich_usbl_1p3,bench_steer_cycles,673
queich_usbl_1p3,cell_area_um2,1.03421e+06
queich_usbl_1p3,core_area_um2,4.44662e+06
queich_usbl_1p3,die_area_um2,7.96368e+06
queich_usbl_1p3,excepted_endpoints,596
queich_usbl_1p3,exceptions,17
queich_usbl_1p3,hold_slack_ns,0.10146
queich_usbl_1p3,max_delays_ns,61.666
queich_usbl_1p3,period_ns,8.333
queich_usbl_1p3,power_mw,52.564
queich_usbl_1p3,setup_slack_ns,-3.95982
queich_usbl_1p3,synth_cells,48072
queich_usbl_1p3,timed_endpoints,104250
queich_usbl_1p3,wire_length_um,3.80755e+06
