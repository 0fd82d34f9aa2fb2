release-1.2: coupled timing closed at both levels, and the routed netlists proven
=================================================================================

Release 1.2 changes no RTL. It repairs both levels with the delay of
switching neighbours counted from global routing on (runs/top-09-crosstalk.rst),
keeps the top's repairs from then on to LVT and RVT cells, and adds two checks
to make checks: check-crosstalk, the flat block's coupled timing in every mode
and corner, and check-equivalence, a full proof of each level's routed netlist
against its RTL. Placement and the clock trees are those of release 1.1.

Both levels were laid out from a clean clone into an empty build folder, the
lane at commit 82d809a and the top at commit 7dacdc9, which changes the top's
flow alone. The figures were recorded from those layouts first, the lane by
``signoff run --only size,placement,routing,power,slack,sdc,constrained,exceptions
--record`` and the top by the same checks and then by power alone, once the
lane's report held its power (commit 12557d7). make signoff then ran on commit
12557d7 with the release bars and ``SIGNOFF_THREADS=9``, found both layouts up
to date, and gave::

  SIGNOFF PASS tr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS suhail_tr: 32 passed; not applicable: frozen, antenna

The lane's whole run took 17 minutes and the top's 82, 29 of them in its 12
faults, which include the two new ones (output_inverted for
check-equivalence-top, heavy_coupling for check-crosstalk). make checks
then passed.
The whole outputs are in runs/reports/release-1.2-lane-signoff.txt and
release-1.2-top-signoff.txt, and make checks in
runs/reports/release-1.2-checks.txt.

Figures
-------

=================================  =====================  =====================
figure                             release 1.1            release 1.2
=================================  =====================  =====================
lane func_a SS setup (sign-off)    +32.0 ps               +41.3 ps
lane hold, FF                      +9.6 ps                +11.1 ps
lane cell area                     4,161 um2              4,201 um2
lane power (workload)              24.7 mW                25.1 mW
lane static drop, VDD              0.35%                  0.35%
top func_a SS setup (sign-off)     +51.1 ps               +61.5 ps
top hold, FF                       +9.4 ps                +10.3 ps
top func_b / shift setup, SS       +287.9 / +428.4 ps     +281.7 / +573.6 ps
top cell area                      5,938 um2              6,417 um2
top power with lanes               220.0 mW               223.1 mW
top static drop, VSS               1.59%                  1.62%
flat func_a SS setup, quiet        +23.5 ps               +38.1 ps
flat func_a SS setup, coupled      -111.8 ps              +15.0 ps
flat hold, FF, quiet / coupled     +7.4 / +3.2 ps         +10.5 / +5.7 ps
SLVT share, lane / top             15.9% / 12.7%          20.3% / 8.2%
lane-to-top skew, SS               49.9 ps                37.5 ps
top global-route overflow          1,024 tracks           1,404 tracks
routed netlists proven equal       lane placed only       both levels, routed
=================================  =====================  =====================

Other checks
------------

make handoff and make handoff-check then ran on the same checkout and
layouts and passed: every view was read as its user reads it, each mode's
constraints were timed at every corner and held against the flat check, and
the manifest's hashes matched
the files that each level's sign-off hashed
(runs/reports/release-1.2-handoff-check.txt).

CI (.ci/run) passed from a clean clone of commit 86174ed in 25 minutes 51
seconds, with CI_CORES=6 while the top's sign-off ran beside it, so the time
says nothing of the 20-minute aim.

Not checked
-----------

Glitches from switching neighbours, and the coupling between the top's wires
over a lane and the lane's own wires, are not analysed (README, Known
limits). Sign-off's DRC deck checks a draw of windows. The release run's
draw and two more (``signoff run --only drc --seed 11`` and ``--seed 12``)
found no violation at either level, and together checked 64 of the lane's 80
windows and 316 of the top's 962 (runs/reports/release-1.2-drc-draws.txt).
The other windows were not checked. The mutant draws of release 1.1's review
were not repeated, since the RTL and the bench are unchanged.
