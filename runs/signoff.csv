name,figure,value
suhail_tr-g1062,bench_out_symbols_per_cycle,8
suhail_tr-g1062,bench_relock_cycles,2240
suhail_tr-g1062,cell_area_um2,7280.51
suhail_tr-g1062,core_area_um2,93792.5
suhail_tr-g1062,die_area_um2,94184.5
suhail_tr-g1062,excepted_endpoints,196
suhail_tr-g1062,exceptions,23
suhail_tr-g1062,hold_slack_ns,0.009744
suhail_tr-g1062,max_delays_ns,0.941176
suhail_tr-g1062,period_ns,0.941176
suhail_tr-g1062,power_mw,227.658
suhail_tr-g1062,setup_slack_ns,0.135249
suhail_tr-g1062,synth_cells,30908
suhail_tr-g1062,timed_endpoints,53048
suhail_tr-g1062,wire_length_um,719520
suhail_tr-g1125,bench_out_symbols_per_cycle,8
suhail_tr-g1125,bench_relock_cycles,2239
suhail_tr-g1125,cell_area_um2,7280.51
suhail_tr-g1125,core_area_um2,93792.5
suhail_tr-g1125,die_area_um2,94184.5
suhail_tr-g1125,excepted_endpoints,196
suhail_tr-g1125,exceptions,23
suhail_tr-g1125,hold_slack_ns,0.009744
suhail_tr-g1125,max_delays_ns,0.888889
suhail_tr-g1125,period_ns,0.888889
suhail_tr-g1125,power_mw,239.941
suhail_tr-g1125,setup_slack_ns,0.082962
suhail_tr-g1125,synth_cells,30908
suhail_tr-g1125,timed_endpoints,53048
suhail_tr-g1125,wire_length_um,719520
suhail_tr_eco-g1062,bench_out_symbols_per_cycle,8
suhail_tr_eco-g1062,bench_relock_cycles,1492
suhail_tr_eco-g1062,cell_area_um2,6649.75
suhail_tr_eco-g1062,core_area_um2,93792.5
suhail_tr_eco-g1062,die_area_um2,94184.5
suhail_tr_eco-g1062,excepted_endpoints,196
suhail_tr_eco-g1062,exceptions,23
suhail_tr_eco-g1062,hold_slack_ns,0.006228
suhail_tr_eco-g1062,max_delays_ns,0.941176
suhail_tr_eco-g1062,period_ns,0.941176
suhail_tr_eco-g1062,power_mw,226.424
suhail_tr_eco-g1062,setup_slack_ns,0.089099
suhail_tr_eco-g1062,synth_cells,27689
suhail_tr_eco-g1062,timed_endpoints,48711
suhail_tr_eco-g1062,wire_length_um,687277
suhail_tr_eco-g1125,bench_out_symbols_per_cycle,8
suhail_tr_eco-g1125,bench_relock_cycles,1491
suhail_tr_eco-g1125,cell_area_um2,6649.75
suhail_tr_eco-g1125,core_area_um2,93792.5
suhail_tr_eco-g1125,die_area_um2,94184.5
suhail_tr_eco-g1125,excepted_endpoints,196
suhail_tr_eco-g1125,exceptions,23
suhail_tr_eco-g1125,hold_slack_ns,0.006228
suhail_tr_eco-g1125,max_delays_ns,0.888889
suhail_tr_eco-g1125,period_ns,0.888889
suhail_tr_eco-g1125,power_mw,238.636
suhail_tr_eco-g1125,setup_slack_ns,0.036812
suhail_tr_eco-g1125,synth_cells,27689
suhail_tr_eco-g1125,timed_endpoints,48711
suhail_tr_eco-g1125,wire_length_um,687277
tr_lane-g1062,cell_area_um2,4374.26
tr_lane-g1062,core_area_um2,7184.56
tr_lane-g1062,die_area_um2,7225.15
tr_lane-g1062,excepted_endpoints,8
tr_lane-g1062,exceptions,5
tr_lane-g1062,hold_slack_ns,0.011553
tr_lane-g1062,period_ns,0.941176
tr_lane-g1062,power_mw,25.4787
tr_lane-g1062,setup_slack_ns,0.091153
tr_lane-g1062,synth_cells,25812
tr_lane-g1062,timed_endpoints,28467
tr_lane-g1062,wire_length_um,112094
tr_lane-g1125,cell_area_um2,4374.26
tr_lane-g1125,core_area_um2,7184.56
tr_lane-g1125,die_area_um2,7225.15
tr_lane-g1125,excepted_endpoints,8
tr_lane-g1125,exceptions,5
tr_lane-g1125,hold_slack_ns,0.011553
tr_lane-g1125,period_ns,0.888889
tr_lane-g1125,power_mw,26.834
tr_lane-g1125,setup_slack_ns,0.038866
tr_lane-g1125,synth_cells,25812
tr_lane-g1125,timed_endpoints,28467
tr_lane-g1125,wire_length_um,112094
