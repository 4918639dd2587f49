name,figure,value
mcd,bench_cell_interval_cycles,16
mcd,bench_first_word_cycles,12
mcd,cell_area_um2,2.04425e+06
mcd,core_area_um2,5.60481e+06
mcd,die_area_um2,5.71393e+06
mcd,excepted_endpoints,9930
mcd,exceptions,10
mcd,hold_slack_ns,0.029886
mcd,max_delays_ns,7.3
mcd,period_ns,7.3
mcd,power_mw,121.652
mcd,setup_slack_ns,0.107427
mcd,synth_cells,81027
mcd,timed_endpoints,80496
mcd,wire_length_um,7.9458e+06
mcd-eco1,bench_cell_interval_cycles,16
mcd-eco1,bench_first_word_cycles,12
mcd-eco1,cell_area_um2,2.04599e+06
mcd-eco1,core_area_um2,5.60481e+06
mcd-eco1,die_area_um2,5.71393e+06
mcd-eco1,excepted_endpoints,9930
mcd-eco1,exceptions,10
mcd-eco1,hold_slack_ns,0.024137
mcd-eco1,max_delays_ns,7.3
mcd-eco1,period_ns,7.3
mcd-eco1,power_mw,121.733
mcd-eco1,setup_slack_ns,0.031306
mcd-eco1,synth_cells,80975
mcd-eco1,timed_endpoints,80496
mcd-eco1,wire_length_um,8.02144e+06
mcd-eco2,bench_cell_interval_cycles,16
mcd-eco2,bench_first_word_cycles,12
mcd-eco2,cell_area_um2,2.04676e+06
mcd-eco2,core_area_um2,5.60481e+06
mcd-eco2,die_area_um2,5.71393e+06
mcd-eco2,excepted_endpoints,9940
mcd-eco2,exceptions,10
mcd-eco2,hold_slack_ns,0.021397
mcd-eco2,max_delays_ns,7.3
mcd-eco2,period_ns,7.3
mcd-eco2,power_mw,121.819
mcd-eco2,setup_slack_ns,0.024933
mcd-eco2,synth_cells,81234
mcd-eco2,timed_endpoints,80526
mcd-eco2,wire_length_um,8.03456e+06
