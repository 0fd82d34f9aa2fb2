top-12: lock registers at their pins, and a bench that compiles in minutes
=========================================================================

Two misses of release 1.6's first top layout are closed here. The lock
registers behind sb_lock[0] to sb_lock[3] lay 75.7 to 170.2 um from their
pins, and sign-off's bench, coverage and mutant builds each compiled for 50
to 110 minutes, which made the top's sign-off time out twice and CI's source
checks run for 6,830 s.

Bench compile
-------------

The compiled bench held two routines of about 229,000 lines, one for each
call of run_test in the bench's initial process, since every test task with
its helpers was inlined into each call. The compiler's time grows faster than
the size of one routine. Each test now runs in a process of its own, started
by run_test, and the largest routine has 38,000 lines.

========================================  ==============  ==============
sign-off's bench build                    before          after
========================================  ==============  ==============
C++ written by the converter              34.6 MB         18.9 MB
largest routine                           228,687 lines   38,321 lines
conversion, one core                      285 s           11 s
C++ compile, four cores                   see below       127 s
========================================  ==============  ==============

The compile before the change took 114 minutes in release 1.6's recording
run at g1062, beside other runs, and its bench item took 3,575 s in CI. It was
not timed alone. All twelve runs of design.json pass
under the simulator and under sign-off's compiled bench. Eleven print the same
output as before. test=skew draws the shared random generator from two
processes at equal times in another order, and passes with 24,640 data beats
instead of 23,316.

Port registers
--------------

The placement's walk from an output went back through its last gate by the
shortest path. sb_lock[i] is the lock register ANDed with the released core
reset (an OA21 with test_mode), and both inputs lie three cells from a
register, so the walk took the core's reset synchronizer for all four and
banked it at sb_lock[0]::

  bank: u_reset_sync_core.stage_2$_DFF_PN0_ serves sb_lock[1] and sb_lock[0], and stays with the first

The walk now takes, at a gate, the register with the smallest fanout counted
through buffers and inverters, then the shorter path. A first rule that
counted the loads of the gate's input net alone failed here, since the lock
register's inverted output has 7 loads and the reset's 5, and a rule on the
number of ports that an input net drives failed after repair, which buffers
every output. The reset synchronizer reaches thousands of pins, a lock
register fewer than ten. Only sb_lock[0] to [3] change in the placement's
choice, and the finish report now uses the same walk.

With the synchronizer gone from sb_lock[0], two faults of the top's scan chain
ends showed in the next layout:

* chain 34 began at a stream output register that the bank holds at its own
  pin, 115.0 um from scan_in[34]. A chain end now gives way to the next flop
  of its chain where the bank has fixed it.
* the clock tree stage's repair moved scan_out[34]'s flop 35.8 um from the
  pin where the scan stage had put it (356.3, 1.9 to 325.1, 17.3 um). The
  chain ends are now fixed after legalizing, as the bank's registers are.

The same flow before the change, rebuilt from its commit into a build of its
own, gave the release 1.6 layout byte for byte in its reports (332.57 um for
the synchronizer at sb_lock[2], 12.46 um for the scan ports), so the figures
below compare like with like.

==================================  ====================  ====================
layout at g1125 (finish report)     before                after
==================================  ====================  ====================
farthest sideband register          332.57 um (synchr.)   1.73 um
farthest top scan register          12.46 um              2.28 um
stream inputs / outputs             2.45 / 2.85 um        2.45 / 2.85 um
layout's own worst setup            -116.0 ps             -102.8 ps
layout's own setup TNS              -64.3 ns              -42.4 ns
layout's own worst hold             -2.0 ps               +0.5 ps
global route overflow               430 on 429 edges      271 on 270 edges
detailed route violations           0                     0
==================================  ====================  ====================

The layout's own report times every path at g1125 with the flow's
constraints, scan_in into the lanes included, and is not sign-off's. Its worst
paths were scan_in[7] into lane 1 and the Kalman filter's omega correction in
both layouts.
