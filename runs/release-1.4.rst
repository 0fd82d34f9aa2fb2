release-1.4: LOCK_LOST as a functional ECO on the routed top of release 1.3
===========================================================================

Release 1.4 adds LOCK_LOST, the sticky register of the lanes' losses of lock,
at top address 0x06. The change is made as a functional ECO on the routed top
of release 1.3 (runs/eco-01-patch.rst). The lane is that of release 1.3.

Release 1.3 kept
----------------

make rebuilt the release 1.3 layouts that the ECO starts from. The top's
10_finish DEF, netlist, SPEF and database and the lane's database, abstract and
three timing views came out byte for byte equal to those of the release 1.3
run from a clean clone of 239c9ba.

Bench and model
---------------

The patch changes the bench's register model and the released config run's
expectations at 0x06, and adds a lock_lost run after config in the same
sign-off entry, since sign-off takes at most 12 bench runs. The released
bench, run unchanged on the patched RTL, fails as intended at its first read
of 0x06::

  ERROR tick 80 (74989): reply 9 to address 0006: status 0, expected 5

Eight wrong copies of the new RTL were each seen to fail the patched bench: a
write of 1 that wins over a loss, a bit also set by a disable or a lane reset,
the bit set a cycle late, LOCK_LOST without reset, the register decoded at
0x07, the loss inverted, the write's reply without the loss, and two bits
swapped in the read value. The loop model gives each lane the sticky flag,
and its check confirms that a rate switch sets it for exactly the lanes in
lock and that no restart sets it (51 passed, 0 failed).

Recording runs
--------------

``signoff run signoff/suhail_tr_eco.toml -D grade=GRADE --record`` ran on the
ECO's layout at both grades (runs/reports/release-1.4-top-record-GRADE.txt)::

  SIGNOFF FAIL suhail_tr_eco-g1062 (not signed off): 31 passed; failed: faults; not applicable: antenna, record
  SIGNOFF FAIL suhail_tr_eco-g1125 (not signed off): 30 passed; failed: rebuilt, faults; not applicable: antenna, record

At both grades eleven of the twelve faults were caught. late_clock_pin could
not run clean, because sign-off's copy of the project (over 3 GB) leaves out
files over 1 MB and the fault had not named the flat runs' clock files; it
now names them. At g1125 the grade's design file had not been written under
build/grades, which the ECO's sign-off now makes first. Every other check
passed, [frozen] with the ECO's targets among them.

make checks-eco at both grades passed every check but the static drop of both
levels, which reads the top's sign-off report and ran before the recording
runs had written one (runs/reports/release-1.4-checks.txt). Its routed top is
proven equal to the patched RTL (make check-equivalence).

Figures
-------

==================================  ==================  ==================  ==================  ==================
figure                              1.3, g1062          1.4, g1062          1.3, g1125          1.4, g1125
==================================  ==================  ==================  ==================  ==================
top func_a SS setup WNS (sign-off)  +89.1 ps            +89.1 ps            +36.8 ps            +36.8 ps
top setup TNS, every mode           0                   0                   0                   0
top hold WNS, FF                    +6.2 ps             +6.2 ps             +6.2 ps             +6.2 ps
top hold TNS                        0                   0                   0                   0
top cells, synthesis                27,447              27,689              27,447              27,689
top cells, placed                   49,185              49,330              49,185              49,330
top cell area                       6,632 um2           6,650 um2           6,632 um2           6,650 um2
cells added / removed / resized     -                   145 / 0 / 0         -                   145 / 0 / 0
cells moved / nets rerouted         -                   0 / 320             -                   0 / 320
DRC (deck / router)                 0 / 0               0 / 0               0 / 0               0 / 0
top static drop (sign-off)          1.639%              1.639%              1.726%              1.726%
both levels' drop, VDD / VSS        2.007 / 2.007%      2.007 / 2.007%      2.117 / 2.116%      2.117 / 2.116%
top power with lanes                226.4 mW            226.4 mW            238.6 mW            238.6 mW
flat func_a SS setup, quiet         +81.6 ps            +81.5 ps            +29.3 ps            +29.2 ps
flat func_a SS setup, coupled       +56.5 ps            +56.3 ps            +2.1 ps             +1.9 ps
flat hold, FF, quiet / coupled      +8.5 / +3.2 ps      +8.5 / +3.2 ps      +8.5 / +3.2 ps      +8.5 / +3.2 ps
insertion, func_a SS                507.8 ps            508.1 ps            507.8 ps            508.1 ps
skew in a lane / lane to top, SS    15.2 / 43.6 ps      15.2 / 43.6 ps      15.2 / 43.6 ps      15.2 / 43.6 ps
SLVT share of the top               5.4%                5.4%                5.4%                5.4%
longest top scan chain              1,530               1,538               1,530               1,538
relock in the bench                 1,533 cycles        1,492 cycles        1,531 cycles        1,491 cycles
mutants, top                        29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20  29 of 30, 18 of 20
==================================  ==================  ==================  ==================  ==================

Release 1.3's columns come from its sign-off runs (runs/release-1.3.rst) and
release 1.4's from the ECO's recording and release runs and make checks-eco.
TNS is 0 wherever the worst slack is positive. DRC counts the markers of
rules that sign-off holds (drc_violations) and the router's violations. The
markers of rules that the kit's own blocks also break, which sign-off counts
apart as drc_stock_markers, are not in it: 104,667 for release 1.3 and
105,156 for release 1.4.

The ECO's targets (signoff/suhail_tr_eco.toml) were set from the patch before
its first layout: at most 162 cells added (twice the 81 cells of the patch)
and at most 354 nets rerouted (twice the 177 nets whose pins the patch
changes). The layout added 145 and rerouted 320, and moved no cell. The
setup figures of the top are those of the release's own Kalman path. The
relock figure moved because the rate switch run now reads LOCK_LOST between
switches, which shifts the later switches in time.

Release runs
------------

``make eco-signoff GRADE=GRADE`` then ran with the release bars on the same
layouts at both grades (runs/reports/release-1.4-top-signoff-GRADE.txt)::

  SIGNOFF PASS suhail_tr_eco-g1062: 33 passed; not applicable: antenna
  SIGNOFF PASS suhail_tr_eco-g1125: 33 passed; not applicable: antenna

Every fault was caught and the record held. make eco-check-ir then read the
release runs' reports: the drop of both levels is 2.007% / 2.007% (VDD / VSS)
at g1062 and 2.117% / 2.116% at g1125, against 3%, the same as release 1.3. The
hand-off views of release 1.4 were written later (below).

Hand-off views
--------------

``make handoff-eco`` wrote release 1.4's views from the ECO's top, first in
the working build folder (commit ada5a8d) and then in the clean clone after
its sign-off runs (commit b7180b9), where every view but the GDS came out
byte for byte the same and the GDS differs only in its dates: both levels' GDS, abstracts, netlists and
parasitics, the SDC of each mode, and a timing model for each mode at each
corner, each in a session of its own. ``make handoff-check-eco`` then read
every one of them and passed all 48 items, with the same lines in both
folders (runs/reports/release-1.4-handoff-check.txt, from the clean clone). Its manifest holds the 29 files
with their SHA-256 and finds both levels' sign-off runs on these layouts,
suhail_tr_eco at both grades among them.

The models against the flat block (doc/integration.rst, Timing models) are
those of release 1.3 within 0.3 ps, but for the flat block's worst output
setup at SS, which fell by 6.6 ps (122.5 to 115.9 ps at g1062, 70.2 to 63.6
ps at g1125). A timing report of that path on both layouts shows the cause:
it runs from the core's reset synchronizer to sb_lock[3], and the ECO's tap
buffer on the net of its driver (_30799_, which now drives two loads) adds
4.9 ps there and 1.7 ps in the three buffers after it. The model's output
setup moved by 0.2 ps, since its worst arc is another output. The margin to
the port budget stays 115.9 ps, and the models' pessimism on output setup
shrank from 51.2 to 44.4 ps.

Release runs at the release commit
----------------------------------

Commit e991313 gives make check-equivalence the project's own verdict line
and has the output_inverted fault of the ECO's configuration expect it. It
changes no input of a layout. ``make eco-signoff GRADE=GRADE`` ran again in
the clean clone, at e991313, on the layouts that its make signoff had built
(runs/reports/release-1.4-top-release-GRADE.txt)::

  SIGNOFF PASS suhail_tr_eco-g1062: 33 passed; not applicable: antenna
  SIGNOFF PASS suhail_tr_eco-g1125: 33 passed; not applicable: antenna

Every fault was caught, output_inverted by the new line, and the record held.
The first start at g1125 stopped in make: both grades' runs were started side
by side, the changed fault script had made the patched sources stale, and both
makes patched them at once (``cp: cannot create directory
'build/eco/src/rtl': File exists``). make signoff patches them once, before
the two runs. The copy that the g1062 run used was compared with a fresh
application of the patch and is the same, and g1125 was started again alone.

DRC round the ECO
-----------------

Sign-off's DRC of the top checks 193 of the die's 962 windows. The ECO's
sign-off at both grades drew the same windows, and a run of the DRC alone
with ``--seed 11`` (``signoff run signoff/suhail_tr_eco.toml --only drc --seed
11``, PASS, 104,779 markers in the rules that stock blocks also break) drew
others. scripts/eco_drc_windows.py counts the new cells inside them: 137 of
the 145 new logic cells and 259 of the 315 new fill and decap cells lie in a
checked window. The eight logic cells outside both draws are tap buffers, seven
near the die's south-west corner and one at (318.2, 12.7) um.

``make eco-drc-gaps`` then ran the platform's KLayout deck on four boxes that
hold every new cell outside the windows, cut from the ECO's GDS and from
release 1.3's, and compared the markers rule by rule
(runs/reports/release-1.4-drc-gaps.txt). No rule that sign-off judges gained a
marker. One box has three more markers of V5.M6.AUX.2 (121 against 124), a
rule that the kit's stock blocks break too and that sign-off counts apart. The
comparison was seen to fail on a copy of the ECO's GDS with an M2 sliver of 8
nm added in one box (M2.W.1, 0 to 3 markers). In the clean clone, make
eco-drc-gaps GRADE=g1062 with the release run's draw alone (the same 8 taps
and 67 fill cells outside it, in four boxes) passed as well, with
V5.M6.AUX.2 gaining 3 and 2 markers in two boxes.

Clean clone
-----------

``make signoff SIGNOFF_THREADS=6`` ran from a clean clone of commit 347d1f7
into an empty build folder, and took 89 minutes 57 seconds on 15 cores
(runs/reports/release-1.4-make-signoff.txt). It built both levels, applied the
ECO, and gave::

  SIGNOFF PASS tr_lane-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tr_lane-g1125: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS suhail_tr_eco-g1062: 33 passed; not applicable: antenna
  SIGNOFF PASS suhail_tr_eco-g1125: 33 passed; not applicable: antenna

and make checks-eco passed every check at both grades. Its release 1.3
layouts (the top's and the lane's DEF, netlist, SPEF and database, and the
lane's timing views) are byte for byte those of the release 1.3 clean-clone
build, and its ECO top's DEF, netlist, SPEF and database those from which the
figures above were recorded. The ECO's GDS differs from that one only in the
dates that the GDS merge writes: KLayout's layout comparison finds the two
identical.

A first attempt from a clean clone of ada5a8d failed in make, not in
sign-off: make signoff runs a level's sign-off at both grades side by side,
both makes checked the same content keys, and one removed the other's scratch
file (``cannot stat 'build/eco/suhail_tr/1_synth.key.new'``). Each make now
writes its own scratch file (commit 347d1f7); paired runs of the key rule
clashed in 3 of 20 tries before and in none of 20 after.

CI
--

CI's run of commit ada5a8d, from a clean checkout, passed in 790 s (13
minutes 10 seconds), within the aim of 20 minutes. That commit's make ci runs
the five parts side by side, the ECO's source checks (lock, design, bench,
coverage and mutants on signoff/suhail_tr_eco.toml) among them. .ci/run from
a clean clone of commit 34af210, with an empty HOME and nothing else running
on the 15 cores, passed in 14 minutes 57 seconds.
