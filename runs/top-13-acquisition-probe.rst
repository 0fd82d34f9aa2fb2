top-13: a probe of the common detector at the start of the hold
================================================================

Release 1.6 held the frequency and skew loops for 10 updates after the core
reset and after a rate change, so that theta settled first. Where the lanes'
common timing lay about one sample from theta's start (0 after the core
reset, the kept value after a rate change), theta started at an unstable
point of the common detector. The lanes on either side of it cancelled in E,
theta barely moved through the hold, and each lane then settled on the
stable point on its own side, a whole symbol from the others, for good. With
lanes at 1.3 and 0.7 sample the bench read THETA -0.011 and SIGMA_i of about
-0.70 and +0.70. The same happened after a rate switch to a signal whose
timing lay one sample from the kept theta.

The Kalman filter now opens the hold with a probe of four updates, in which
theta holds. The first two send the lanes theta + 0.5 sample, so the third
update's sum is taken wholly a quarter symbol late and gives the slope of the
common detector at theta. Where that sum is negative, theta steps one sample
towards 0, which puts it within half a sample of the lanes' common timing.
The fourth sum, still partly from the probe, is not applied. The hold stays
at 10 updates (Specification, Update).

Tests
-----

test=core_reset adds core resets at common timings of 1.0, -1.0, 0.97 and
-1.03 sample, and test=rate_switch two switches to a new signal one sample
either way from the kept THETA (tb/runs.txt). Release 1.6's RTL with the new
bench fails those checks and nothing else::

  ERROR after the acquisition at a common timing of 1.00 sample: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  tick 19883: THETA -0.011, SIGMA_i: -0.702 -0.699 -0.693 -0.710 0.705 0.700 0.708 0.696
  ERROR after the acquisition at a common timing of -1.00 sample: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  ERROR after the acquisition at a common timing of 0.97 sample: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  ERROR after the acquisition at a common timing of -1.03 sample: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  ERROR after the switch to rate B: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  ERROR after the switch to rate A: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1

On the mended RTL all 12 runs pass under the simulator. The four resets at
1.0 sample and beyond were first built with Y a copy of X, as in the older
resets, and release 1.6 then passed at 0.97. They now carry independent
symbols on X and Y.

test=skew started its lanes at plus and minus 0.7 sample about 0. Lanes 1.4
sample apart are, sample for sample, the same signal as lanes 0.6 sample
apart of which some carry the next symbol, and on release 1.6 the run passed
only because theta started exactly on that set's unstable point and stayed
there. On the mended RTL the probe stepped theta and the lanes came out split
between two symbols against the bench's skews. The run now starts at plus
and minus 0.4 sample, crosses the slip threshold with steps of 0.85 sample
(0.1875 beyond 1.0625) and reaches the far threshold in moves of 0.4, 0.4 and
0.85 sample, 8 dumps apart. It passes on both RTLs, and on the mended RTL at
+seed=4, 6, 7 and 8. It fails at +seed=5 in its frozen-loop phase, where the
update meant to take every SIGMA_i to -4.06 took them to between -4.33 and
-5.59, so lane 1 took a third skip and went beyond the ring's reach. The
bench of release 1.6 at +seed=4 on its RTL landed between -4.91 and -5.31
and passed only because lane 1 took no third skip. The run does not check
where that update lands.

test=core_reset fails at +seed=2 and +seed=3 before its new parts, on both
RTLs (+seed=2 checked on release 1.6): lane 7, whose QPSK runs near full
scale, is not in lock 8,000 cycles after the first reset. It was not
investigated.

Loop model
----------

The model gained the probe, a set of rate switches to a new signal at the
swept distance from the kept theta, and a check that fails on every run not
aligned, near plus or minus 1 sample too. The same model without the probe
(``--probe-updates 0``, release 1.6's rule) fails that check. Without the hold
(``--acquire-updates 0``) it fails more runs and two further checks.

A review of the change found that the probe misfires where lanes lie close to
0.5 sample from their common timing (doc/design_review.rst, N1). With the
lanes at plus and minus 0.49 sample about 0, 3 of 20 core resets in
simulation came out a symbol apart, and 5 of 20 at plus and minus 0.45 about
0.35, where release 1.6 aligned all of them. The sum that the probe reads is
small there, and the detector's noise is largest. The lane model gives 0.016
sample at lock and 0.070 at half a sample for QPSK at 56, while the loop model
drew its noise for every offset alike and found none of these. The model now
adds the detector's pattern noise, 13,642 rms times sin(pi x) at full scale,
and sweeps lanes within 0.4 sample of the common timing, the bound that the
interface now states. In simulation 40 of 40 resets aligned at 0.40 and 40 of
40 at 0.43. The RTL did not change.

The table is the model's final form (design noise with the pattern noise,
lanes within 0.4 sample):

==================================================  =====  =========  ==========  ==========
runs not aligned (model)                            count  probe      no probe    no hold
==================================================  =====  =========  ==========  ==========
power-up, more than 1/8 sample from +-1             999    0          3           193
power-up, within 1/8 sample of +-1                  234    0          93          225
rate switch, signal running on                      822    0          0           4
rate switch to a new signal, more than 1/8 from +-1 666    0          21          140
rate switch to a new signal, within 1/8 of +-1      156    0          31          151
lane 3 slipped before a rate switch                 130    0          0           0
checks of the model failed                                 0 of 56    2 of 56     4 of 56
==================================================  =====  =========  ==========  ==========

With lanes within 0.3 sample and no pattern noise the same three columns gave
0, 37 and 319 power-up runs apart, and 0, 13 and 222 new-signal runs.

Hold length
-----------

The first version lengthened the hold to 14 updates, the probe's four and the
ten of release 1.6 after them. It aligned every run, but the model's worst
relock at 8 dumps rose from 2,783 to 3,773 cycles (own noise), 141 cycles
short of the limit with the switch's 86, and the bench's relock figure from
1,753 to 2,044. After the probe theta lies within half a sample of the
lanes, so six updates of theta alone suffice, and the hold was kept at 10.

=====================================  ===========  ===========  ===========
relock (model, 2,000 switches)         release 1.6  hold of 14   hold of 10
=====================================  ===========  ===========  ===========
8 dumps, own noise, worst / median     2,783/1,906  3,773/2,114  2,981/1,863
8 dumps, design noise, worst           2,889        not run      2,903
4 dumps, design noise, worst           2,856        not run      3,460
sb_lock fell after a rise, 8 dumps     0.8%         0.7%         0.7%
=====================================  ===========  ===========  ===========

These runs have no pattern noise. With it, the hold of 10 gives 3,460 worst
at 8 dumps with the detector's own noise and 3,204 at 4 dumps
(Specification, Relock).

The worst relock of the specification's table is 3,460 cycles, 3,546 with
the switch's span, within 4,000. The worst figures lie 300 to 700 cycles
above release 1.6's, whose runs had no pattern noise, while the medians moved
by less than 50. The tails come from single lanes that start near half a
symbol from theta + sigma_i and leave that point on noise alone. check-rate-switch at g1062 on this RTL gave a worst relock of 2,768
cycles over its 32 runs, against 2,666 on release 1.6.
