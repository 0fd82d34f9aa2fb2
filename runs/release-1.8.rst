release-1.8: the top laid out with the acquisition's estimate
=============================================================

Release 1.8 mends the acquisition of release 1.7's timing loop: the probe
reads both parts of the common detector over two dumps each and steps theta
to the lanes' common timing, omega acquires with theta after the probe, and
the hold is 18 updates (runs/top-14-acquisition-estimate.rst). The top is
laid out again from synthesis by the ordinary flow, whose ECO stage now
moves the cells of the paths within 60 ps of clk_a to SLVT and puts one delay
buffer before three scan outputs. The lane is release 1.3's, rebuilt from
unchanged sources. The release is commit 741167c. Later commits add records
and documents.

Layout
------

The first layout of the mended RTL (commit 751d645) passed sign-off's slack
and the flat timing without neighbours, but flat timing of both levels with
switching neighbours at FF gave scan_out[13] -1.9 ps of hold in func_a and
func_b, with scan_out[12], scan_out[15] and sb_lock[2] under 5.2 ps. The
layout's own timing gave those ports 25 to 38 ps, because it reads the lanes'
views and counts the ports from the top's registers alone, while the flat
timing counts them from a register near the mean of both levels. A delay
buffer before each of the four ports (commit ae957f7) cleared the hold, but at
g1125 the flat setup with neighbours then missed by 7.3 ps on the core
reset's path to sb_lock[2], which runs through that buffer, and by 0.3 ps on
a Kalman product (u_reduce.error_sum[8] to u_kalman.omega_low[19]) that
sign-off times at +51 ps. sb_lock[2] had met hold with neighbours without its
buffer, so it lost the buffer, and the ECO stage moves the combinational
cells of every path within 60 ps of clk_a at the layout's grade to SLVT
before its repair on the routed database (commit 741167c, 3,409 cells). The
stage restarts from the routed database, and detailed routing ends with no
violation.

A repair margin of 50 ps in the ECO stage alone was tried before the swap and
changed nothing: the stage's setup repair did not act, and only its hold
repair ran.

========================================  ===============  ===============  ===============
top layout                                release 1.7      751d645          741167c
========================================  ===============  ===============  ===============
cells from synthesis                      29,589           30,916           30,916
layout's own worst setup at g1125         -135.0 ps        -184.0 ps        -148.8 ps
layout's own worst hold                   +1.7 ps          +0.8 ps          +1.6 ps
global route overflow                     382 on 382       556 on 552       556 on 552
detailed route violations                 0                0                0
flat func_a SS setup, coupled, g1062      +63.2 ps         +53.8 ps         +65.9 ps
flat func_a SS setup, coupled, g1125      +7.3 ps          not run          +10.7 ps
flat hold, FF, quiet / coupled            +11.2 / +6.9     +6.5 / -1.9      +9.3 / +4.2
SLVT share of the top (check-vt)          4.0%             not run          11.4%
farthest stream output / input register   2.77 / 2.49 um   2.85 / 2.45 um   2.85 / 2.45 um
========================================  ===============  ===============  ===============

The layout's own report times every path at g1125 with the flow's
constraints, scan_in into the lanes and the core reset's recovery paths
included, and is not sign-off's. Synthesis counts 30,916 cells and sign-off
30,908.

Top
---

The figures that move were recorded first, with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` at both
grades, on six cores each (runs/reports/release-1.8-top-record-GRADE.txt).
Every item passed. Then ``signoff run signoff/suhail_tr.toml -D grade=GRADE
--release`` ran at both grades side by side on six cores each
(runs/reports/release-1.8-top-release-GRADE.txt).

::

  PASS  coverage     3 of 3 items passed, 2349 s
  PASS  mutants      2 of 2 items passed, 5559 s
  PASS  drc          3 of 3 items passed, 5867 s
  PASS  faults       12 of 12 items passed, 2985 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhail_tr-g1062: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS suhail_tr-g1125: 32 passed; not applicable: frozen, antenna

Lines are covered at 99.3% and branches at 99.3% (543 of 547) at both
grades. The four branches missed lie outside the Kalman filter
(rtl/lane_ted.sv twice, rtl/tr_parser.sv, rtl/tr_registers.sv), so every
branch of the probe is reached, the whole-sample step up from a negative
theta among them. The mutants are 28 of 30 (one more proved equivalent) and
18 of 20 at both grades, with release 1.7's survivors. The DRC deck ran on
193 of the top's 962 windows in each run, with no violation, and 108,011
markers in 18 rules that the kit's stock blocks also break, which are not
judged. signoff/pending is empty.

==================================  ==============  ==============  ==============  ==============
figure                              1.7, g1062      1.8, g1062      1.7, g1125      1.8, g1125
==================================  ==============  ==============  ==============  ==============
top func_a SS setup WNS (sign-off)  +101.9 ps       +135.3 ps       +49.6 ps        +83.0 ps
top hold WNS                        +10.7 ps        +9.7 ps         +10.7 ps        +9.7 ps
top power with lanes                227.2 mW        227.7 mW        239.4 mW        239.9 mW
top cells, synthesis (sign-off)     29,589          30,908          the same        the same
top cells, placed (check-vt)        52,261          53,902          the same        the same
SLVT share of the top               4.0%            11.4%           the same        the same
top wire length                     693,956 um      719,520 um      the same        the same
flat func_a SS setup, quiet         +85.5 ps        +85.5 ps        +33.2 ps        +33.2 ps
flat func_a SS setup, coupled       +63.2 ps        +65.9 ps        +7.3 ps         +10.7 ps
flat hold, FF, quiet / coupled      +11.2 / +6.9    +9.3 / +4.2     the same        the same
insertion, func_a SS                493.9 ps        514.5 ps        the same        the same
skew in a lane / lane to top, SS    15.2 / 34.9 ps  15.2 / 46.8 ps  the same        the same
relock, bench / check-rate-switch   1,876 / 2,768   2,240 / 3,060   1,877 / 2,768   2,239 / 3,059
both levels' drop (check-ir), VDD   2.007%          2.008%          2.117%          2.117%
coverage, lines / branches          99.3 / 99.0%    99.3 / 99.3%    the same        the same
==================================  ==============  ==============  ==============  ==============

The flat setup without neighbours is set by a lane path and did not move.
make checks passes at both grades (runs/reports/top-14-checks.txt), with
check-ir run once the release runs had written their reports.

Lane
----

The lane is unchanged and was not signed off again for this release; its
sign-off of release 1.7 (runs/reports/release-1.7-lane-signoff-GRADE.txt)
stands, and the top's power check reads its reports at each grade.

Hand-off
--------

make handoff wrote the views from the new layout. Run before the release
sign-off, make handoff-check failed only its manifest line, since no sign-off
of the top had yet run on these layouts. Once the release runs had passed,
the manifest was written again and make handoff-check passed 48 of 48
(runs/reports/release-1.8-handoff-check.txt): each view against the flat
check, and both release runs recorded as passing on the hashed files.

Not run or not checked
----------------------

- make signoff from a clean clone was not run for release 1.8.
- The lane's sign-off was not run again.
- DRC: each release run checked 193 of the top's 962 windows; no further
  draw was run for this release, so most windows of this layout were not
  checked.
