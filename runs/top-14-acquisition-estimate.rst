top-14: the probe's step from two readings, and omega before the lanes
=======================================================================

Release 1.7's probe stepped theta by a whole sample on the sign of one
dump's sum, taken with every lane at theta + 0.5 sample. For lanes 0.45
sample either side of their common timing that sum is cos(0.45 pi) = 0.16 of
its value for lanes that lie together, while the detector's noise at those
offsets is several times its noise at lock. Where the common timing lay 0.35
to 0.65 sample from theta's start, the sign came out wrong in about one
acquisition in ten, the step put theta next to the unstable point of the
common detector, and the lanes settled a whole symbol apart for good.
Release 1.6's filter aligned the same cases at 0 ppm.

The filter now reads both parts of the common detector and steps theta by
the angle between them. The lanes are sent theta + 0.5 sample after the
first three updates, so the sums of the third and fourth give the cosine
part C, and the sums of the sixth and seventh, at theta again, the sine part
S. In the seventh update theta steps by the angle of (C, -S), rounded to a
quarter sample by comparing abs(S) with tan(pi/8) and tan(3 pi/8) of abs(C)
in shifts and adds. A wrong reading now costs the reading's error, not a
sample. omega holds through these eight updates and then acquires with theta
for ten more, and the skew loops start after 18 updates (Specification,
Update).

Tests
-----

test=core_reset and test=rate_switch each acquire 32 times with lanes 0.45
sample either side of common timings 0.35 and 0.65 sample, of either sign,
from theta's start (commit 290af68). On release 1.7's RTL both fail and
nothing else does::

  ERROR after the acquisition at a common timing of -0.35 sample: lanes not on one common symbol over 16 data beats, lanes 0 1 2 3 fit no symbol, lanes 4 5 6 7 carry n
  ERROR after the acquisition at a common timing of 0.65 sample: lanes not on one common symbol over 16 data beats, lanes 0 1 2 3 fit no symbol, lanes 4 5 6 7 carry n
  ERROR after the switch to rate A: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  ERROR after the switch to rate B: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1

At +seed=2 and 3 release 1.7 fails 6 and 3 of the 32 resets and 2 and 2 of
the switches. Release 1.6's RTL aligns the 32 resets but fails all 8
switches at THETA + 0.65, where the 100 ppm offset carries the timing away
from THETA during its hold.

A review of the first working version (doc/design_review.rst, N5 to N9)
found that one or two lanes 0.45 sample from the rest fail under a frequency
offset: the probe's angle is the direction of the lanes' summed detector, 0.43
sample from the midpoint for one lane against seven, and with omega held
through the hold the drift carried the lone lane past its detector's
unstable point. test=core_reset therefore adds 32 resets with one or two
lanes apart at plus and minus 200 ppm, test=rate_switch 16 such switches, and
test=disable 8 resets in which lanes 4 to 7 join the reduction in the 4th to
7th update of the hold (commit 48e8786). On the RTL of commit f81a976 (the
probe of eight updates in a hold of 10) those series fail 28 of 32, 10 of 16
and 4 of 8, and release 1.7's RTL fails 25, 12 and 4.

On the RTL of commit 751d645 all 12 runs pass. At +seed=2 to 8 every
acquisition of the new series aligns, 336 resets, 112 switches and 56 joins
in all. test=core_reset fails at +seed=2, 3 and 8 before its new parts
(lane 7 near full scale not in lock 8,000 cycles after the first reset), as
on release 1.7's RTL and on that of commit f81a976.

==========================================  ===========  ===========  ===========
acquisitions apart (bench, default seed)    release 1.7  f81a976      751d645
==========================================  ===========  ===========  ===========
core resets, lanes 0.45 either side (32)    2            0            0
switches to a new signal, the same (32)     2            0            0
resets, one or two lanes apart, 200 ppm     25 of 32     28 of 32     0
switches, one or two lanes apart, 200 ppm   12 of 16     10 of 16     0
resets with lanes joining in the probe      4 of 8       4 of 8       0
bench relock figure (cycles)                1,876        1,879        2,261
==========================================  ===========  ===========  ===========

Hold length
-----------

The review's monitored bench counted, for one lane 0.45 sample from seven
at +200 ppm, 804 of 820 core resets apart with a hold of 10 and omega held.
With omega acquiring after the probe, a hold of 14 left 5 and 6 of 168 apart
at two seeds, with the lone lane still about 0.95 sample from theta when its
skew loop started, and a hold of 18 left none at either seed, nor in 492
resets split evenly at +200 ppm, 126 switches with one lane apart at +200
ppm or 168 resets with one lane apart at 0 and +100 ppm. At 0.47 sample,
beyond the interface's bound, 11 of 168 still ended apart. A hold of 18 is
512 cycles longer than one of 10.

Sending each lane half a sample towards its timing at the end of the hold,
by the sign of its error through the last six updates, was tried as well.
It left 24 of 168 such resets apart and voids in test=core_reset, and was
dropped. So was a first version that read each part from one dump in a
probe of six updates, which left more runs apart in the model at 0.45 to
0.47 sample.

Loop model
----------

The model follows the RTL bit for bit in the probe's step (the review fed
it the C, S and theta of 10,647 RTL trials and found no difference). Its
alignment sweep places lanes at the interface's bound: evenly at plus and
minus 0.45 sample, one to three lanes at one side and the rest at the other,
and at random within plus and minus 0.45, with power-up at plus or minus 200
ppm. Its check fails on every run that is not aligned.

=====================================  =====  ===========  ==========  ==========
runs not aligned (model)               count  release 1.8  no probe    no hold
=====================================  =====  ===========  ==========  ==========
power-up, more than 1/8 from +-1       1,332  0            65          357
power-up, within 1/8 of +-1            312    0            0           290
rate switch, signal running on         1,096  0            46          14
new signal, more than 1/8 from +-1     888    0            37          262
new signal, within 1/8 of +-1          208    0            5           206
lane 3 slipped before a rate switch    130    0            0           0
checks of the model failed                    0 of 56      4 of 56     3 of 56
=====================================  =====  ===========  ==========  ==========

Release 1.7's model with its lanes at plus and minus 0.45 (its own sweep,
lanes evenly split or random, power-up at 0 ppm) fails 3 checks, with 2
power-up, 12 rate-switch and 6 new-signal runs apart. The worst relock at 8
dumps is 3,532 cycles with the design noise, 3,618 with the switch's span,
against 3,460 in release 1.7. Lanes that start half a symbol off relock
within 3,267 cycles.
