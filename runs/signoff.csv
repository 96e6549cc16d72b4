name,figure,value
queich_usbl,bench_bist_cycles,5208
queich_usbl,bench_corr_cycles,2330
queich_usbl,bench_steer_cycles,673
queich_usbl,cell_area_um2,1.01837e+06
queich_usbl,core_area_um2,4.44662e+06
queich_usbl,die_area_um2,7.96368e+06
queich_usbl,excepted_endpoints,620
queich_usbl,exceptions,17
queich_usbl,hold_slack_ns,0.004066
queich_usbl,max_delays_ns,61.666
queich_usbl,period_ns,8.333
queich_usbl,power_mw,47.8085
queich_usbl,setup_slack_ns,0.075353
queich_usbl,synth_cells,48412
queich_usbl,timed_endpoints,104222
queich_usbl,wire_length_um,3.80042e+06
