release-1.7: the top laid out with the acquisition probe
========================================================

Release 1.7 mends the acquisition of release 1.6's timing loop with a probe
of the common detector's slope at the start of the hold
(runs/top-13-acquisition-probe.rst), and lays the top out again from the
mended RTL by the ordinary flow, from synthesis on, with no ECO. The lane is
release 1.3's, rebuilt from unchanged sources. The release is commit 35def24.
Later commits add records, documents and runs/signoff.csv.

Layout
------

The first layout was built from commit f677960's sources. A comment in the
Kalman filter was then corrected (commit 35def24), and the layout built again
from those sources gave the same netlist, DEF, SPEF and database byte for
byte, and a GDS whose date differs. Every sign-off and check below ran on that
layout.

==================================  ====================  ====================
top layout at g1125 (finish report) release 1.6           release 1.7
==================================  ====================  ====================
cells from synthesis                29,356                29,589
layout's own worst setup            -102.8 ps             -135.0 ps
layout's own worst hold             +0.5 ps               +1.7 ps
global route overflow               271 on 270 edges      382 on 382 edges
detailed route violations           0                     0
farthest sideband register          1.73 um               1.73 um
farthest top scan register          2.28 um               2.56 um
stream inputs / outputs             2.45 / 2.85 um        2.49 / 2.77 um
==================================  ====================  ====================

The layout's own report times every path at g1125 with the flow's
constraints, scan_in into the lanes included, and is not sign-off's. Its worst
paths are again scan_in into a lane and the Kalman filter's products.

Lane
----

The lane's whole sign-off with the release bars ran again at both grades on
the unchanged lane (runs/reports/release-1.7-lane-signoff-GRADE.txt)::

  SIGNOFF PASS tr_lane-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tr_lane-g1125: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of release 1.3: setup +91.2 ps at g1062 and +38.9 ps
at g1125, hold +11.6 ps, 25,812 cells from synthesis. A fresh checkout had
left the lane's abstract and timing views older than their scripts, so the
first make rebuilt them, and two makes started side by side rebuilt them at
once. The second make was stopped, the views were checked whole, and the
lane's sign-offs were started again once the views stood.

Top
---

The figures that move were recorded first, with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` at both
grades (runs/reports/release-1.7-top-record-GRADE.txt). At g1125 the power
check found no lane report, because the lane's own sign-off at that grade was
rewriting its folder at the time, and power alone was recorded again once it
had passed. Then ``signoff run signoff/suhail_tr.toml -D grade=GRADE
--release`` ran at both grades side by side on six cores each, from 01:36 to
03:37 (runs/reports/release-1.7-top-release-GRADE.txt)::

  PASS  coverage     3 of 3 items passed, 2083 s
  PASS  mutants      2 of 2 items passed, 4510 s
  PASS  faults       12 of 12 items passed, 2470 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhail_tr-g1062: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS suhail_tr-g1125: 32 passed; not applicable: frozen, antenna

Lines are covered at 99.3% and branches at 99.0% (519 of 524). One of the
five branches missed is the probe's step up from a negative theta
(rtl/tr_kalman.sv, the step), which no run of the bench reaches: the new
signals of test=rate_switch at +ppm=100 keep a positive THETA. The same run at
+ppm=-100, which is not among the bench's runs, kept THETA at -0.770 and
-0.045, stepped up, and passed at +seed=1 and 2, where release 1.6's RTL
fails both new switches. The mutants are 28 of 30 (one more proved
equivalent) and 18 of 20 at both grades, with release 1.6's four survivors,
and signoff/pending is empty.

==================================  ==============  ==============  ==============  ==============
figure                              1.6, g1062      1.7, g1062      1.6, g1125      1.7, g1125
==================================  ==============  ==============  ==============  ==============
top func_a SS setup WNS (sign-off)  +140.1 ps       +101.9 ps       +87.8 ps        +49.6 ps
top hold WNS                        +9.4 ps         +10.7 ps        +9.4 ps         +10.7 ps
top power with lanes                227.1 mW        227.2 mW        239.3 mW        239.4 mW
both levels' drop (check-ir), VDD   2.007%          2.007%          2.117%          2.117%
top cells, synthesis (sign-off)     29,356          29,589          the same        the same
top cells, placed (check-vt)        51,546          52,261          the same        the same
SLVT share of the top               10.6%           4.0%            the same        the same
top wire length                     684,721 um      693,956 um      the same        the same
flat func_a SS setup, quiet         +85.5 ps        +85.5 ps        +33.2 ps        +33.2 ps
flat func_a SS setup, coupled       +65.9 ps        +63.2 ps        +10.5 ps        +7.3 ps
flat hold, FF, quiet / coupled      +9.6 / +5.2     +11.2 / +6.9    the same        the same
insertion, func_a SS                479.2 ps        493.9 ps        the same        the same
skew in a lane / lane to top, SS    15.2 / 28.3 ps  15.2 / 34.9 ps  the same        the same
relock, bench / check-rate-switch   1,876 / 2,666   1,876 / 2,768   1,877 / 2,666   1,877 / 2,768
coverage, lines / branches          99.3 / 99.2%    99.3 / 99.0%    the same        the same
==================================  ==============  ==============  ==============  ==============

The top's worst setup path at SS runs inside the Kalman filter, from a lane
error's high part through its product into the correction register, a path
that the probe's logic does not touch. It is 38 ps closer than release 1.6's
worst path at both grades, and was not investigated further. The flat setup without neighbours is set by a lane
path and did not move. make checks passes at both grades
(runs/reports/top-13-checks.txt), with check-ir run once the release runs had
written their reports.

make handoff wrote the views from the new layout, and the manifest again once
the release runs had written their reports. make handoff-check then passed
all 48 items, the manifest with both levels' SIGNOFF PASS at both grades among
them (runs/reports/release-1.7-handoff-check.txt). The timing models now give
the outputs 3.0 ps more hold than the flat block at FF in func_a and func_b,
against 2.3 ps on release 1.6. CI's test command, .ci/run from a clean clone
of commit 3832da7, passed in 15 minutes 13 seconds while the two release runs
were in their planted faults.

Two further draws of sign-off's DRC on the layout at g1062 (``--only drc
--seed 11`` and ``--seed 12``) passed with no violation. With the release
run's draw they checked 307 distinct windows of the top's 962
(scripts/drc_windows.py, runs/reports/top-13-drc-draws.txt). The other 655
windows were not checked.
