grade-03: SLVT share, scan inputs and the Kalman filter at g1125
================================================================

The layouts of grade-02 met g1125 everywhere but left three faults: 27.1%
SLVT cells in the lane, a crossing at the lane's scan_out, and 2.6 ps of
coupled margin on the scan inputs. Each was fixed at its cause in turn, with
both levels laid out again after each step.

SLVT share of the lane
----------------------

The repairs on global routes took the lane from 5,535 SLVT cells after the
tree to 7,649, against 25% of its 28,176 cells. As at the top since release
1.2, the lane's repairs from global routing on now use LVT and RVT cells only
(flow/tr_lane/settings.tcl, repair_dont_use). The lane went to 3,840 SLVT
cells of 29,348 (13.1%) for 3% more cell area, and still met g1125 in
sign-off. The top, laid out again against the new lane, came to 5.8%.

The flat block then missed coupled setup in func_a at SS by 69.8 ps at 24
ends. Every one was a scan input into a lane's first scan register::

  -69.77 scan_in[29] u_lane7/u_config.cfg_rdata[2]$_DFFE_PP_
  -51.05 scan_in[25] u_lane6/u_config.cfg_rdata[2]$_DFFE_PP_
  -48.25 scan_in[20] u_lane5/sample_data[25]$_DFF_P_

Scan inputs in the functional modes
-----------------------------------

With scan_en held at 0 every scan flop selects D, so scan_in reaches no
register in func_a or func_b. The kit's SDFH cells carry no condition on the
SI arc, so the timer timed these paths anyway, through weak buffers on long
wires from the top's south edge into the lanes. The functional modes of both
levels now take scan_in off timing (set_false_path -from the scan inputs). The
proof is make check-equivalence: with scan_en at 0 each level's routed
netlist equals its RTL, which reads no scan_in. Shift still times every scan
port. At the top, sign-off's crossing check then sees scan_in as a signal
without a clock into the lanes' scan_in pins, which a [[crossing]] entry of
scheme "other" now names for the functional modes.

The next class was the top's Kalman filter, 10.8 ps short with neighbours
counted and 21.3 ps clear without::

  -10.76 u_kalman.error_high[27]$_DFF_P_ u_kalman.sigma_correction[79]$_DFF_P_

Chain ends and the Kalman filter
--------------------------------

The lane's scan chains are stitched by location, and with the g1125
placement chain 3 ended on u_read.rd_data[1], a clk_core register. scan_out is
timed against clk_lane, so sign-off's crossing check failed at the lane. The
stitching now moves the first and last clk_lane registers of each chain to
its ends (scan_port_clock in the lane's settings), and the lane's crossing
check passes.

The Kalman filter's path of 19 cells holds about 755 ps of logic, and
switching neighbours added 32 ps to it. Synthesis estimates no coupling, so
the top is now synthesized with 60 ps of setup uncertainty on clk_a (the
layout's 28 ps and those 32 ps, constraints/suhail_tr/synthesis.sdc). The
layout still works to 28 ps.

Results
-------

All three runs at g1125, func_a at SS unless named. Flat figures come from
make check-flat and check-crosstalk at GRADE=g1125, the lane's from sign-off's
slack check.

=======================================  ===============  ===============  ===============
                                         grade-02         no SLVT in       scan_in false,
                                                          lane repairs     chain ends,
                                                                           top margin
=======================================  ===============  ===============  ===============
lane setup WNS (sign-off)                +44.0 ps         not run          +38.9 ps
lane hold WNS (sign-off)                 +11.7 ps         not run          +11.6 ps
flat setup WNS, quiet                    +40.1 ps         +21.3 ps         +29.3 ps
flat setup WNS, coupled                  +2.6 ps          -69.8 ps         +2.1 ps
flat setup TNS, coupled                  0                -322 ps          0
flat hold WNS, coupled, FF               not run          +3.3 ps          +5.6 ps
SLVT share, lane                         27.1%            13.1%            11.9%
SLVT share, top                          13.1%            5.8%             5.4%
lane cell area (layout)                  4,547 um2        4,689 um2        4,689 um2
=======================================  ===============  ===============  ===============

In the last run every flat mode and corner met, quiet and coupled. Its worst
coupled paths are the Kalman filter's (+2.1 ps, u_kalman.error_high[37] to
u_kalman.sigma_correction[102]) and the lanes' Farrow interpolators (+8.7 ps,
u_farrow_yi_odd.sums[2][6] to rest[0][2][15]). The coupled margin is thin, and
sign-off, which times without neighbours, keeps about 29 ps on the same
paths. The middle run's flat figures before the scan_in change are those of
the first row of paths above; with it, the same layout gave -10.8 ps.

The top of the last run was laid out on eight threads, and the release flow
lays it out on four. Laid out again on four, it gave the same netlist and DEF
byte for byte, so the release figures are those of this layout
(runs/release-1.3.rst).
