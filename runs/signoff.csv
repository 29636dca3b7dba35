name,figure,value
rfmt,bench_lanes,2
rfmt,bench_row_cycles,5.998
rfmt,cell_area_um2,13203.6
rfmt,core_area_um2,36532.1
rfmt,die_area_um2,38236.2
rfmt,excepted_endpoints,600
rfmt,exceptions,12
rfmt,hold_slack_ns,0.008372
rfmt,max_delays_ns,1
rfmt,period_ns,1
rfmt,power_mw,98.5636
rfmt,row_cycles_times_lanes,11.996
rfmt,setup_slack_ns,0.024337
rfmt,synth_cells,83203
rfmt,timed_endpoints,63756
rfmt,wire_length_um,568039
rfmt_eco,bench_lanes,2
rfmt_eco,bench_row_cycles,5.998
rfmt_eco,cell_area_um2,13211.8
rfmt_eco,core_area_um2,36532.1
rfmt_eco,die_area_um2,38236.2
rfmt_eco,excepted_endpoints,596
rfmt_eco,exceptions,12
rfmt_eco,hold_slack_ns,0.007932
rfmt_eco,max_delays_ns,1
rfmt_eco,period_ns,1
rfmt_eco,power_mw,98.7839
rfmt_eco,row_cycles_times_lanes,11.996
rfmt_eco,setup_slack_ns,0.030056
rfmt_eco,synth_cells,83242
rfmt_eco,timed_endpoints,63660
rfmt_eco,wire_length_um,573623
