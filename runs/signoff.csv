name,figure,value
mcd,bench_cell_interval_cycles,16
mcd,bench_first_word_cycles,12
mcd,cell_area_um2,2.05031e+06
mcd,core_area_um2,5.60481e+06
mcd,die_area_um2,5.71393e+06
mcd,excepted_endpoints,9844
mcd,exceptions,10
mcd,hold_slack_ns,0.022839
mcd,max_delays_ns,7.3
mcd,period_ns,7.3
mcd,power_mw,136.49
mcd,setup_slack_ns,0.025484
mcd,synth_cells,79872
mcd,timed_endpoints,80047
mcd,wire_length_um,7.91632e+06
