grade-01: release 1.2 layouts at g1125
======================================

Speed grade g1125 runs rate A at 9 GBd, so clk_a's period falls from
941.176 to 888.889 ps. The port budgets of the top stay in ps, and the
lane's follow the period (533.3 ps outside the lane instead of 564.7). This
run times the layouts of release 1.2, rebuilt from commit 01d3c6c, at the
grade's period before any change to the flow.

The lane and the top were timed by sign-off alone
(``signoff run signoff/NAME.toml -D grade=g1125 --only slack,clocks``), and the
flat block by the flat run of make check-flat and make check-crosstalk at
``GRADE=g1125``, func_a at SS.

By class, the worst setup slack in func_a at SS:

===============================================  ====================  ============================================================
class                                            setup slack           worst path
===============================================  ====================  ============================================================
inside the lane, lane sign-off                   -11.0 ps              u_farrow_xq_even.differences[2][0] to partial[0][15]
inside the lane, flat, quiet                     -14.2 ps              u_farrow_xq_even.offsets[1][2] to partial[2][7], every lane
inside the lane, flat, coupled                   -40.1 ps              u_farrow_yi_odd.offsets[0][2] to partial[1][15], lane 4
lane ports, lane sign-off                        +138.6 ps             u_read.rd_data[9] to rd_data[9]
lane to top and top to lane, flat                +83.9 ps
top, Kalman theta path, top sign-off             +9.2 ps               u_kalman.sum_high[1] to theta_correction[22]
top ports, flat                                  +39.1 ps
SRAM read and write, flat                        +581.1 / +458.7 ps
===============================================  ====================  ============================================================

The lane missed at 43 of 7,996 setup ends, by 137 ps in all. Flat with
switching neighbours counted, 2,319 ends missed, by 49,709 ps in all. The top
met its own paths, but failed its minimum period at every lane's clk_lane pin
by 39.6 ps, which the lane's timing model takes from the lane's own worst
path. Hold met everywhere: +11.1 ps in the lane (FF), +24.6 ps flat at SS
(+18.3 ps coupled).

The failing class is the lane's Farrow interpolator, whose products end in
ripple chains of full adders (26 cells, about 770 ps of logic), and next to
it the timing error detector's sums (u_ted.product to u_ted.total). Both levels
were synthesized and repaired for 941.176 ps, so the synthesis chose the
smaller adders that that period allowed.

==========================  ==================  ==================
release 1.2 layouts         g1062 (941.176 ps)  g1125 (888.889 ps)
==========================  ==================  ==================
lane setup WNS              +41.3 ps            -11.0 ps
lane setup TNS              0                   -137 ps
lane hold WNS               +11.1 ps            +11.1 ps
top setup WNS               +61.5 ps            +9.2 ps
flat setup WNS, quiet       +38.1 ps            -14.2 ps
flat setup WNS, coupled     +15.0 ps            -40.1 ps
flat setup TNS, coupled     0                   -49,709 ps
SLVT share, lane / top      20.3% / 8.2%        20.3% / 8.2%
lane power, workload        25.1 mW             26.4 mW
lane static drop, VDD/VSS   0.351 / 0.323%      0.372 / 0.343%
top power with lanes        223.1 mW            235.1 mW (sum)
top static drop, VDD/VSS    1.602 / 1.616%      not measured
==========================  ==================  ==================

Power and static drop at g1125 were measured after release 1.3, at commit
9beea67, on copies of these layouts, by ``signoff run signoff/NAME.toml -D
grade=g1125 --only power,ir``: the lane first, then the top. The lane gave
26.4 mW and 0.372% on VDD. The top counts a lane's power from the lane's
whole sign-off run, which was not made on these layouts at g1125, so its own
cells alone gave 23.6 mW; the 235.1 mW above adds eight lanes at 26.4 mW to
them by hand. Its static drop of 0.846% on VDD and 1.383% on VSS carries no
current of the lanes, and is not comparable with the figure at g1062, which
does. The figures at g1062 are those of runs/release-1.2.rst.
