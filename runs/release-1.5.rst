release-1.5: the top laid out from RTL with LOCK_LOST
=====================================================

Release 1.5 has the function of release 1.4. Its RTL, bench and model are
release 1.4's, taken as the design's own sources instead of a patch on
release 1.3's, and the top is laid out from them by the ordinary flow. The
lane is release 1.3's, rebuilt from unchanged sources. The top's layout is new, and
its repair stage ends with a targeted ECO on the routed database
(runs/top-10-lock-lost-layout.rst).

Lane
----

The lane's whole sign-off with the release bars ran on the rebuilt lane at
both grades::

  SIGNOFF PASS tr_lane-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tr_lane-g1125: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of release 1.3: setup +91.2 ps at g1062 and +38.9 ps
at g1125, hold +11.6 ps, 25,812 cells from synthesis.

Recording runs of the top
-------------------------

``signoff run signoff/suhail_tr.toml -D grade=GRADE --record`` ran on the
top's layout at both grades (runs/reports/release-1.5-top-record-GRADE.txt)::

  SIGNOFF PASS suhail_tr-g1062: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS suhail_tr-g1125: 31 passed; not applicable: frozen, antenna, record

The first recording runs, on the ECO's first form, failed the electrical
check on m_axis_tuser[3] (top-10) and were stopped before their end. Every
fault of the top's configuration was caught in the runs above, late_clock_pin
among them, which now names the flat runs' clock arrivals as release 1.4's
configuration did.

Figures
-------

==================================  ==================  ==================  ==================  ==================
figure                              1.4, g1062          1.5, g1062          1.4, g1125          1.5, g1125
==================================  ==================  ==================  ==================  ==================
top func_a SS setup WNS (sign-off)  +89.1 ps            +89.1 ps            +36.8 ps            +36.8 ps
top setup TNS, every mode           0                   0                   0                   0
top hold WNS, FF                    +6.2 ps             +9.9 ps             +6.2 ps             +9.9 ps
top cells, synthesis                27,689              27,689              27,689              27,689
top cells, placed                   49,330              48,808              49,330              48,808
top cell area                       6,650 um2           6,560 um2           6,650 um2           6,560 um2
top wire length                     not recorded        676,927 um          not recorded        676,927 um
DRC (deck / router)                 0 / 0               0 / 0               0 / 0               0 / 0
top static drop (sign-off), VDD     1.639%              1.626%              1.726%              1.712%
both levels' drop, VDD / VSS        2.007 / 2.007%      2.007 / 2.006%      2.117 / 2.116%      2.117 / 2.116%
top power with lanes                226.4 mW            226.1 mW            238.6 mW            238.3 mW
flat func_a SS setup, quiet         +81.5 ps            +82.4 ps            +29.2 ps            +30.1 ps
flat func_a SS setup, coupled       +56.3 ps            +57.2 ps            +1.9 ps             +3.3 ps
flat hold, FF, quiet / coupled      +8.5 / +3.2 ps      +10.4 / +6.6 ps     +8.5 / +3.2 ps      +10.4 / +6.6 ps
insertion, func_a SS                508.1 ps            502.8 ps            508.1 ps            502.8 ps
skew in a lane / lane to top, SS    15.2 / 43.6 ps      15.2 / 35.1 ps      15.2 / 43.6 ps      15.2 / 35.1 ps
SLVT share of the top               5.4%                4.9%                5.4%                4.9%
longest top scan chain              1,538               1,534               1,538               1,534
relock in the bench                 1,492 cycles        1,492 cycles        1,491 cycles        1,491 cycles
mutants, top                        29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20
coverage, top lines / branches      98.6 / 98.6%        98.6 / 98.6%        98.6 / 98.6%        98.6 / 98.6%
==================================  ==================  ==================  ==================  ==================

Release 1.4's columns come from runs/release-1.4.rst, and release 1.5's from
the recording runs above and from make checks at each grade in the same
build folder. TNS is 0 wherever the worst slack is positive. DRC counts the
markers of rules that sign-off holds and the router's violations. The deck
ran on 193 of the top's 962 windows, as for release 1.4, and found 104,829
markers in 18 rules that the kit's own blocks also break, which are not
judged (105,156 for release 1.4). The placed count and the SLVT share are
those of make check-vt, without tap, fill and decap cells.

The sign-off setup figure is again the Kalman filter's, which the new layout
meets by the same margin. The worst hold at FF, the same in every mode, is
inside the Kalman filter (u_kalman.sigma_low[1][26] to sigma_low[1][28],
+9.9 ps), where release 1.4 had +6.2 ps.

Release runs
------------

make signoff then ran from a clean clone of commit e380a90, which holds
the recorded figures, into an empty build folder. It built both levels and
ran the whole sign-off with the release bars at both grades
(runs/reports/release-1.5-lane-signoff-GRADE.txt and
release-1.5-top-signoff-GRADE.txt)::

  SIGNOFF PASS tr_lane-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tr_lane-g1125: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS suhail_tr-g1062: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS suhail_tr-g1125: 32 passed; not applicable: frozen, antenna

Every fault was caught and the record held. The clone's DEF, netlist and
SPEF of both levels, and the lane's abstract, timing view and GDS, are byte
for byte those of the working build folder that the recording runs and
make checks read. The top's GDS has the same length and differs in 3,084
of its 122 million bytes. It was not compared shape by shape.

make signoff then ran make checks in the clone at both grades, and every
check passed with the figures given below (runs/reports/release-1.5-make-signoff.txt).
The whole make signoff took 91 minutes 56 seconds on 15 cores.

Own checks
----------

make checks passed every check at both grades on the same layout (scan
shift through all 36 chains, four-state simulation after reset, flat timing
with and without switching neighbours in every mode and corner, clocks, Vt
mix, static drop of both levels, rate switch over 16 seeds, loop latency,
floorplan, model case, the top's nets over the lanes, and the equivalence of
both routed netlists with the RTL), runs/reports/release-1.5-checks.txt.
The rate switch gave shortest clk_core
phases of 470.588 ps at g1062 and 444.444 ps at g1125, and relock within
2,104 cycles of the last change of sb_rate_sel. The finish report puts the
farthest stream output register 2.77 um from its pin, the farthest stream
input register 2.45 um and the farthest sideband register 1.73 um. The top's
first scan register lies 119.07 um from scan_in[34], where release 1.3 had
9.69 um at most; scan_in is timed in shift alone, with +515.5 ps of setup at
g1125.

Hand-off views
--------------

``make handoff`` wrote the views from the working build folder after the
recording runs, and ``make handoff-check`` read every one of them and passed
all 52 items (runs/reports/release-1.5-handoff-check.txt). Its manifest
finds both levels' sign-off runs at both grades on these layouts. The
models give the outputs 1.1 to 2.7 ps more hold than the flat block at FF
(6.0 to 11.2 ps for release 1.4), and are pessimistic on setup by up to
33.9 ps in the functional modes (44.4 ps for release 1.4).

CI
--

.ci/run passed from a clean clone of commit e380a90 in 13 minutes 55
seconds on 15 cores, while make signoff ran beside it in another clone.

DRC draws
---------

Two further draws of the DRC deck (seeds 11 and 12) on the top found no
violation either. With the recording run's draw they have checked 312
distinct windows of the top's 962, the second adding 51 new ones
(runs/reports/release-1.5-drc-draws.txt). The other 650 windows were not
checked on this layout.
