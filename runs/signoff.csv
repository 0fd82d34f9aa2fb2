name,figure,value
suhail_tr,bench_out_symbols_per_cycle,8
suhail_tr,bench_relock_cycles,1533
suhail_tr,cell_area_um2,6417.42
suhail_tr,core_area_um2,93792.5
suhail_tr,die_area_um2,94184.5
suhail_tr,excepted_endpoints,124
suhail_tr,exceptions,21
suhail_tr,hold_slack_ns,0.010327
suhail_tr,max_delays_ns,0.941
suhail_tr,period_ns,0.941176
suhail_tr,power_mw,223.119
suhail_tr,setup_slack_ns,0.061533
suhail_tr,synth_cells,27276
suhail_tr,timed_endpoints,48671
suhail_tr,wire_length_um,675166
tr_lane,cell_area_um2,4201.07
tr_lane,core_area_um2,7184.56
tr_lane,die_area_um2,7225.15
tr_lane,excepted_endpoints,0
tr_lane,exceptions,3
tr_lane,hold_slack_ns,0.011106
tr_lane,period_ns,0.941176
tr_lane,power_mw,25.1138
tr_lane,setup_slack_ns,0.041257
tr_lane,synth_cells,25699
tr_lane,timed_endpoints,28475
tr_lane,wire_length_um,110667
