run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2
lane-01-test-mode,tr_lane,5_scan,-102.0,-9244,-5.0,,,4336
lane-02-first-route,tr_lane,signoff slack,8.8,0,11.4,0,0,4083
top-02a-band39,suhail_tr,global route,-86.5,-3384.5,9.9,10510,,6909
top-02b-density50,suhail_tr,global route,11.1,0,10.1,9487,,
top-02c-band45,suhail_tr,global route,29.6,0,10.1,1971,,
top-02d-band50,suhail_tr,detailed route,12.6,0,10.0,199,157,
top-02e-strap-halo,suhail_tr,finish,10.2,0,11.7,212,0,
top-01-clock-tree,suhail_tr,finish,16.9,0,10.5,240,0,6876
top-04a-first-signoff,suhail_tr,signoff timing,10.2,0,11.9,72,0,6976
lane-03-south-rail,tr_lane,signoff power and ir,8.3,0,11.7,0,0,4083
top-03-power-grid,suhail_tr,finish,27.1,0,11.4,104,0,6990
top-04-signoff-timing,suhail_tr,signoff timing,19.2,0,11.3,108,0,6990
lane-04-margins,tr_lane,10_finish,25.2,0,11.6,0,0,4459
top-05-repair-cures,suhail_tr,finish,29.5,0,12.2,108,0,5869
top-06-flat-timing,suhail_tr,flat timing,22.8,0,10.7,108,0,7088
lane-05-first-full-pass,tr_lane,signoff,32.0,0,9.6,0,0,4161
top-07-first-full-pass,suhail_tr,signoff,27.6,0,10.4,0,0,7021
lane-06-signed-off,tr_lane,signoff,32.0,0,9.6,0,0,4161
top-08-signed-off,suhail_tr,signoff,14.6,0,10.0,0,0,7153
release-1.0,tr_lane,signoff,32.0,0,9.6,0,0,4161
release-1.0,suhail_tr,signoff,51.1,0,9.4,0,0,5938
release-1.1-6d783f5,tr_lane,signoff,32.0,0,9.6,0,0,4161
release-1.1-6d783f5,suhail_tr,signoff (gatesim fails),51.1,0,9.4,0,0,5938
release-1.1,tr_lane,signoff,32.0,0,9.6,0,0,4161
release-1.1,suhail_tr,signoff,51.1,0,9.4,0,0,5938
after-1.1,tr_lane,signoff,32.0,0,9.6,0,0,4161
after-1.1,suhail_tr,signoff,51.1,0,9.4,0,0,5938
top-09-crosstalk,suhail_tr,flat coupled (release 1.1 layouts),-111.8,-21898,3.2,,0,5938
top-09-crosstalk,suhail_tr,flat coupled (coupled repair),15.2,0,5.1,,0,
top-09-crosstalk,suhail_tr,flat coupled (top repairs without SLVT),15.0,0,5.7,,0,6417
release-1.2,tr_lane,signoff,41.3,0,11.1,0,0,4201
release-1.2,suhail_tr,signoff,61.5,0,10.3,0,0,6417
grade-01-start,tr_lane,signoff slack at g1125 (release 1.2 layouts),-11.0,-137,11.1,,,4201
grade-01-start,suhail_tr,flat coupled at g1125 (release 1.2 layouts),-40.1,-49709,18.3,,,6417
grade-02-layout-at-grade,tr_lane,signoff slack at g1125,44.0,0,11.7,,,4232
grade-02-layout-at-grade,suhail_tr,flat coupled at g1125,2.6,0,,,,
grade-03-classes,suhail_tr,flat coupled at g1125 (no SLVT in lane repairs),-69.8,-322,3.3,,,
grade-03-classes,suhail_tr,flat coupled at g1125 (scan_in false in functional modes),-10.8,,,,,
grade-03-classes,tr_lane,signoff slack at g1125 (chain ends on clk_lane),38.9,0,11.6,,,4374
grade-03-classes,suhail_tr,flat coupled at g1125 (top synthesized with 60 ps uncertainty),2.1,0,5.6,,,6632
release-1.3,tr_lane,signoff g1062,91.2,0,11.6,0,0,4374
release-1.3,tr_lane,signoff g1125,38.9,0,11.6,0,0,4374
release-1.3,suhail_tr,signoff g1062,89.1,0,6.2,,0,6632
release-1.3,suhail_tr,signoff g1125,36.8,0,6.2,,0,6632
eco-01-patch whole cones,suhail_tr,eco_2_route g1125 layout,-1264.3,-476001.9,1.3,191,0,
eco-01-patch joined with taps,suhail_tr,9_eco g1125 layout,-185.8,-141127.3,2.3,209,0,
release-1.4,suhail_tr_eco,signoff g1062,89.1,0,6.2,,0,6650
release-1.4,suhail_tr_eco,signoff g1125,36.8,0,6.2,,0,6650
top-10-lock-lost-layout first layout,suhail_tr,flat coupled at g1125,-17.4,-17.4,-0.8,243,0,
top-10-lock-lost-layout routed ECO,suhail_tr,flat coupled at g1125,3.3,0,6.6,243,0,
release-1.5,suhail_tr,signoff g1062,89.1,0,9.9,,0,6560
release-1.5,suhail_tr,signoff g1125,36.8,0,9.9,,0,6560
release-1.5,tr_lane,signoff g1062,91.2,0,11.6,0,0,4374
release-1.5,tr_lane,signoff g1125,38.9,0,11.6,0,0,4374
top-11-loop-mends first layout,suhail_tr,9_eco (targeted ECO stopped),,,,,,
top-11-loop-mends second layout,suhail_tr,signoff timing g1062,102.3,0,8.3,,,
top-11-loop-mends second layout,suhail_tr,signoff timing g1125,50.0,0,8.3,,,
top-11-loop-mends release layout,suhail_tr,flat quiet at g1062,85.5,0,10.6,430,0,
top-11-loop-mends release layout,suhail_tr,flat coupled at g1062,66.0,0,8.8,430,0,
top-11-loop-mends release layout,suhail_tr,flat quiet at g1125,33.2,0,10.6,430,0,
top-11-loop-mends release layout,suhail_tr,flat coupled at g1125,11.0,0,8.8,430,0,
top-12-port-walk release 1.6 flow rebuilt,suhail_tr,layout report at g1125,-116.0,-64303,-2.0,430,0,65046
top-12-port-walk walk by port loads,suhail_tr,layout finish (sb_lock[2] 201.8 um),,,,,0,
top-12-port-walk walk by fanout,suhail_tr,layout report at g1125 (scan_out[34] 35.8 um),-107.6,-43504,2.3,265,0,64979
top-12-port-walk ends fixed,suhail_tr,layout report at g1125,-102.8,-42435,0.5,271,0,65029
top-12-port-walk ends fixed,suhail_tr,flat quiet at g1062,85.5,0,9.6,271,0,
top-12-port-walk ends fixed,suhail_tr,flat coupled at g1062,65.9,0,5.2,271,0,
top-12-port-walk ends fixed,suhail_tr,flat quiet at g1125,33.2,0,9.6,271,0,
top-12-port-walk ends fixed,suhail_tr,flat coupled at g1125,10.5,0,5.2,271,0,
release-1.6 second layout,suhail_tr,signoff g1062 (release bars),140.1,0,9.4,271,0,6954
release-1.6 second layout,suhail_tr,signoff g1125 (release bars),87.8,0,9.4,271,0,6954
top-13-acquisition-probe,suhail_tr,layout finish at g1125,-135.0,-80453.3,1.7,382,0,
top-13-acquisition-probe,suhail_tr,flat quiet at g1062,85.5,0,11.2,382,0,
top-13-acquisition-probe,suhail_tr,flat coupled at g1062,63.2,0,6.9,382,0,
top-13-acquisition-probe,suhail_tr,flat quiet at g1125,33.2,0,11.2,382,0,
top-13-acquisition-probe,suhail_tr,flat coupled at g1125,7.3,0,6.9,382,0,
release-1.7,suhail_tr,signoff g1062 (release bars),101.9,0,10.7,382,0,7054
release-1.7,suhail_tr,signoff g1125 (release bars),49.6,0,10.7,382,0,7054
top-14-acquisition-estimate,suhail_tr,layout finish at g1125 (751d645),-184.0,-114827.6,0.8,556,0,
top-14-acquisition-estimate,suhail_tr,flat coupled at g1062 (751d645),53.8,0,-1.9,556,0,
top-14-acquisition-estimate,suhail_tr,flat coupled at g1125 (4 port buffers),-7.3,-7.6,3.6,556,0,
top-14-acquisition-estimate,suhail_tr,layout finish at g1125 (741167c),-148.8,-67899.4,1.6,556,0,
top-14-acquisition-estimate,suhail_tr,flat quiet at g1062 (741167c),85.5,0,9.3,556,0,
top-14-acquisition-estimate,suhail_tr,flat coupled at g1062 (741167c),65.9,0,4.2,556,0,
top-14-acquisition-estimate,suhail_tr,flat quiet at g1125 (741167c),33.2,0,9.3,556,0,
top-14-acquisition-estimate,suhail_tr,flat coupled at g1125 (741167c),10.7,0,4.2,556,0,
release-1.8,suhail_tr,signoff g1062 (release bars),135.3,0,9.7,556,0,7281
release-1.8,suhail_tr,signoff g1125 (release bars),83.0,0,9.7,556,0,7281
