top-08: the top signed off
==========================

The top was rebuilt on lane-06's views after the reduction fix (a lane's
membership is now taken at the dump), which is the one RTL change since
freeze. The first layout of that RTL placed sb_rate_ack's register 206 um from
its pin and closed at +0.5 ps in the top's own timing, and flat timing across
both levels missed it::

  FAIL func_a SS setup WNS -34.6 ps, hold WNS 20.0 ps, ... at top ports -34.6 / 20.3 ps

Flat timing counts the ports from a lane register whose clock at the slow
corner comes some 30 ps before the top's registers. The layout's constraints
now repair outputs against 410 ps of setup budget rather than 375, as they
already did for hold, and the next layout closed at +8.4 ps with make
check-flat passing in every mode. The whole run on it passed every check, and
was run with --record, which wrote the top's first row of runs/signoff.csv::

  PASS  slack        69 of 69 items passed, 1138 s
  PASS  power        3 of 3 items passed, 1579 s
  PASS  ir           2 of 2 items passed, 1934 s
  PASS  gatesim      24 of 24 items passed, 2237 s
  PASS  mutants      2 of 2 items passed, 4055 s
  PASS  drc          3 of 3 items passed, 4084 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS suhail_tr: 30 passed; not applicable: frozen, antenna, faults, record

===========================  ==============  ==============
figure                       top-07          top-08
===========================  ==============  ==============
verdict                      FAIL            PASS
func_a SS setup slack        27.6 ps         14.6 ps
FF hold slack                10.4 ps         10.0 ps
func_b / shift setup, SS     295 / 656 ps    282 / 627 ps
flat func_a SS setup         14.5 ps         8.4 ps
flat hold, worst mode        7.2 ps          7.4 ps
cells (synthesis)            26,826          27,276
utilization                                  69.5%
power (workload)             214.3 mW        214.9 mW
static IR drop               1.53%           1.53%
drop, lane and top (VDD)                     1.86% of 3%
line / branch coverage       not measured    98.3% / 98.3%
mutants (all / control)      pass            26 of 30 / 16 of 20
SLVT share                   10.2%           9.5%
===========================  ==============  ==============

The record check had nothing to compare in this run, because the run wrote
the figures. Faults are not configured, and frozen and antenna are not
applicable, as the sign-off command reports.

Survivors at the top, each within the limits but still without a test that
catches it: an inverted index load value in lane 1 (load_value[4]), the drain
counter's bit 1 in u_rate_control (the drain would end two edges early, still
above the stream latency, and no run checks the exact drain length), the
apply_pending term of the restart's quiet window, bit 9 of a detector filter
word in lane 3, a constant in the lock's bad-dump count, read_done in lane 6,
and the idle-cycle load and skip conditions in the lane's write and phase
stages, which the top never reaches and the lane's own bench covers.
