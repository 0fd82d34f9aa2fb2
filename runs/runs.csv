run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2
lane-01-test-mode,tr_lane,5_scan,-102.0,-9244,-5.0,,,4336
lane-02-first-route,tr_lane,signoff slack,8.8,0,11.4,0,0,4083
lane-03-south-rail,tr_lane,signoff power and ir,8.3,0,11.7,0,0,4083
