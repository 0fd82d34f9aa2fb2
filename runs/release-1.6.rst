release-1.6: the top laid out from the mended RTL
=================================================

Release 1.6 mends six faults of release 1.5's top RTL and lays the top out
again from the mended RTL by the ordinary flow (runs/top-11-loop-mends.rst).
The lane is release 1.3's, rebuilt from unchanged sources. The top's repair
stage ends without the targeted ECO of release 1.5, whose script stays in the
tree outside the build. The first layout's sign-off timed out twice and left
the lock registers behind sb_lock[0] to [3] away from their pins. The second
layout, from commit c4cf14f, gives SIGNOFF PASS with the release bars at both
grades (runs/top-12-port-walk.rst).

Lane
----

The lane's whole sign-off with the release bars ran on the rebuilt lane at
both grades (runs/reports/release-1.6-lane-signoff-GRADE.txt)::

  SIGNOFF PASS tr_lane-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tr_lane-g1125: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of release 1.3: setup +91.2 ps at g1062 and +38.9 ps
at g1125, hold +11.6 ps, 25,812 cells from synthesis. While they ran, the
package suhail_tr_pkg carried for a few minutes a parameter of the top's
hold, which the lane does not read, and the lane's first four layout stages
were rebuilt from it and again from the reverted package. The later stages,
whose keys did not change, were not rebuilt, so the layout that the runs
judged is the one that the release commit builds.

Top, first layout
-----------------

``signoff run signoff/suhail_tr.toml -D grade=GRADE --record`` started on
the release layout at both grades at 11:31, and both ended after five hours
with the same verdict (runs/reports/release-1.6-top-record-GRADE.txt). At
g1125::

  ERROR coverage     1 of 2 items passed, 4275 s
          error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR faults       11 of 12 items passed, 3994 s
          error ir_over: bash had not finished after 60 minutes (patience = 3 triples every time-out)
  SIGNOFF FAIL suhail_tr-g1125 (not signed off): 29 passed; failed: coverage, faults; not applicable: frozen, antenna, record

Both failures are time-outs. Each compile of the bench for the RTL, its
coverage, its mutants and the two netlists took 40 to 50 minutes of one core,
against about 17 minutes for release 1.5's smaller bench, while the two
recording runs, a run of the source checks and two runs with the release bars
shared the machine at first. The coverage build's compile did not end within
its 60 minutes, and neither did the planted fault ir_over, whose command runs
a sign-off of the static drop of its own on two cores. The two runs with the
release bars were stopped, first by the machine's memory and then by hand, to
give the recording runs the cores. Every other check passed, the mutants at
28 of 30 (one more proved equivalent) and 18 of 20, at both grades. Both
time-outs stand in
signoff/pending until the runs are repeated on a quieter machine, or with
more patience. A make signoff from a clean clone was not run.

Sign-off's timing of the top, read from the recording runs' reports:

==================================  ==================  ==================  ==================  ==================
figure                              1.5, g1062          1.6, g1062          1.5, g1125          1.6, g1125
==================================  ==================  ==================  ==================  ==================
top func_a SS setup WNS (sign-off)  +89.1 ps            +137.4 ps           +36.8 ps            +85.1 ps
top hold WNS, FF                    +9.9 ps             +10.5 ps            +9.9 ps             +10.5 ps
top cells, synthesis (sign-off)     27,689              29,356              27,689              29,356
top power with lanes                226.1 mW            227.3 mW            238.3 mW            239.6 mW
top static drop (sign-off), VDD     1.626%              1.63%               1.712%              1.712%
top cells, placed (check-vt)        48,808              51,091              48,808              51,091
flat func_a SS setup, quiet         +82.4 ps            +85.5 ps            +30.1 ps            +33.2 ps
flat func_a SS setup, coupled       +57.2 ps            +66.0 ps            +3.3 ps             +11.0 ps
flat hold, FF, quiet / coupled      +10.4 / +6.6 ps     +10.6 / +8.8 ps     +10.4 / +6.6 ps     +10.6 / +8.8 ps
insertion, func_a SS                502.8 ps            491.8 ps            502.8 ps            491.8 ps
skew in a lane / lane to top, SS    15.2 / 35.1 ps      15.2 / 34.7 ps      15.2 / 35.1 ps      15.2 / 34.7 ps
SLVT share of the top               4.9%                12.0%               4.9%                12.0%
longest top scan chain              1,534               1,629               1,534               1,629
relock, bench / check-rate-switch   1,492 / 2,104       1,876 / 2,666       1,491 / 2,104       1,877 / 2,666
global-route overflow               243 on 242 edges    430 on 429 edges    the same            the same
==================================  ==================  ==================  ==================  ==================

The setup figure of release 1.6 is the worst path of sign-off's setup report
for func_a at SS, and the hold figure the worst of its hold reports, which
equalled the reported figures on the second layout. The top's SLVT share rose
from 4.9% to 12.0%, within the 25% limit; the repair of the new layout took
more of them. make checks passes at both grades (runs/reports/release-1.6-checks.txt),
with check-ir run once the sign-off reports were written (2.007% and 2.117%
on VDD for both levels together, against 3%). The hand-off views
were written (make handoff), and make handoff-check passes 47 of its 48
items (runs/reports/release-1.6-handoff-check.txt). The one that fails is the
manifest, because it reports the top's sign-off verdict at each grade, which
is FAIL.

Top, second layout
------------------

The second layout changes the placement's walk to the port registers and
holds the top chains' end flops at their pins (runs/top-12-port-walk.rst),
and the bench runs each test in a process of its own, which cut its compile
from an hour or more to about two minutes. The synthesized netlist is the
first layout's, and the layout was rebuilt from placement on. The figures
that move were recorded first, with ``--record --only
placement,routing,power,slack,constrained,exceptions`` at both grades, since
a run with the release bars compares with runs/signoff.csv and cannot write
it. Then ``signoff run signoff/suhail_tr.toml -D grade=GRADE --release`` ran
at both grades side by side on six cores each, from 19:59 to 21:51 and 21:56
(runs/reports/release-1.6-top-release-GRADE.txt)::

  PASS  coverage     3 of 3 items passed, 1257 s
  PASS  mutants      2 of 2 items passed, 4338 s
  PASS  faults       12 of 12 items passed, 2086 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS suhail_tr-g1062: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS suhail_tr-g1125: 32 passed; not applicable: frozen, antenna

With the patience raised from 3 to 5, the ir_over fault's nested sign-off of
the static drop took about 15 minutes on its clean copy and again on the
planted one, well inside its time. The coverage build compiled in minutes.
Lines are covered at 99.3% and branches at 99.2%. The mutants are 28 of 30
(one more proved equivalent) and 18 of 20 at both grades, with the survivors
of the first layout's runs, and signoff/pending is empty.

==================================  ==============  ==============  ==============  ==============
figure                              first, g1062    second, g1062   first, g1125    second, g1125
==================================  ==============  ==============  ==============  ==============
top func_a SS setup WNS (sign-off)  +137.4 ps       +140.1 ps       +85.1 ps        +87.8 ps
top hold WNS, FF                    +10.5 ps        +9.4 ps         +10.5 ps        +9.4 ps
top power with lanes                227.3 mW        227.1 mW        239.6 mW        239.3 mW
top static drop (sign-off), VDD     1.626%          1.626%          1.712%          1.712%
both levels' drop (check-ir), VDD   2.007%          2.007%          2.117%          2.117%
top wire length                     698,730 um      684,721 um      the same        the same
top cells, placed (check-vt)        51,091          51,546          the same        the same
SLVT share of the top               12.0%           10.6%           the same        the same
flat func_a SS setup, quiet         +85.5 ps        +85.5 ps        +33.2 ps        +33.2 ps
flat func_a SS setup, coupled       +66.0 ps        +65.9 ps        +11.0 ps        +10.5 ps
flat hold, FF, quiet / coupled      +10.6 / +8.8    +9.6 / +5.2     the same        the same
insertion, func_a SS                491.8 ps        479.2 ps        the same        the same
skew in a lane / lane to top, SS    15.2 / 34.7 ps  15.2 / 28.3 ps  the same        the same
farthest sideband register          170.2 um        1.73 um         the same        the same
farthest top scan register          12.46 um        2.28 um         the same        the same
global-route overflow               430 on 429      271 on 270      the same        the same
DRC windows checked, violations     193, 0          193, 0          193, 0          193, 0
==================================  ==============  ==============  ==============  ==============

The flat setup without neighbours is set by a lane path and did not move. The
coupled hold fell from 8.8 to 5.2 ps, in shift at FF, and stays positive.
make checks passes at both grades (runs/reports/top-12-checks.txt), with
check-ir run again once the release runs had written their reports. make
handoff wrote the views from the second layout, and make handoff-check then
passed all 48 items, the manifest with both levels' SIGNOFF PASS at both
grades among them (runs/reports/top-12-handoff-check.txt). CI's
test command, .ci/run from a clean clone of commit 9c9212a, passed in 1,130 s
while the two release runs shared the machine, against 6,830 s for the same
command on the first layout's sources. From a clean clone of commit 8581aea,
with nothing else running, it passed in 919 s.

Two further draws of sign-off's DRC on the second layout at g1062 (``--only
drc --seed 11`` and ``--seed 12``) passed with no violation. With the
release run's draw they checked 312 distinct windows of the top's 962
(scripts/drc_windows.py, runs/reports/top-12-drc-draws.txt). The other 650
windows were not checked.
