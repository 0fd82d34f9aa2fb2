release-1.3: speed grade g1125, one layout signed off at both grades
====================================================================

Release 1.3 adds speed grade g1125, rate A at 9 GBd with clk_a at 1.125 GHz
(888.889 ps), beside the released grade g1062 (941.176 ps). It changes no
RTL. Both levels are synthesized and laid out at g1125, the lane's repairs
from global routing on use LVT and RVT cells only, the lane's scan chains
start and end on clk_lane registers, scan_in is off timing in the functional
modes, and the top is synthesized with 60 ps of setup uncertainty on clk_a
(runs/grade-01-start.rst to runs/grade-03-classes.rst). Each level's
configuration takes the grade as a variable, and make signoff and make checks
run at both grades.

Both levels were laid out from a clean clone of commit 239c9ba into an empty
build folder, and gave the same netlists and DEF files, byte for byte, as the
layouts from which the figures had been recorded. The lane's figures were
recorded from those layouts by ``signoff run --only
size,placement,routing,power,slack,sdc,constrained,exceptions --record`` at
each grade, and the top's by the same checks with bench, then by power alone
once each lane's whole run had written its power (commit 9b6164a). make
signoff then ran with the release bars and ``SIGNOFF_THREADS=6``: the lane's
sign-off at both grades beside the top's layout, the top's at both grades,
and make checks at each grade. The clone took the commit of the top's power
figures while the top's runs went on, so their record check read them. It
gave::

  SIGNOFF PASS tr_lane-g1062: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tr_lane-g1125: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS suhail_tr-g1062: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS suhail_tr-g1125: 32 passed; not applicable: frozen, antenna

and make checks passed at both grades. The whole make signoff took 71
minutes. The outputs are in runs/reports/release-1.3-lane-signoff-GRADE.txt,
release-1.3-top-signoff-GRADE.txt and release-1.3-checks.txt.

Figures
-------

=================================  =====================  =====================  =====================
figure                             release 1.2, g1062     release 1.3, g1062     release 1.3, g1125
=================================  =====================  =====================  =====================
lane func_a SS setup (sign-off)    +41.3 ps               +91.2 ps               +38.9 ps
lane setup TNS                     0                      0                      0
lane hold, FF                      +11.1 ps               +11.6 ps               +11.6 ps
lane cells, synthesis / placed     25,699 / 27,741        25,812 / 29,296        the same
lane cell area                     4,201 um2              4,374 um2              the same
lane power (workload)              25.1 mW                25.5 mW                26.8 mW
lane static drop, VDD / VSS        0.351 / 0.323%         0.381 / 0.368%         0.405 / 0.390%
top func_a SS setup (sign-off)     +61.5 ps               +89.1 ps               +36.8 ps
top hold, FF                       +10.3 ps               +6.2 ps                +6.2 ps
top func_b / shift setup, SS       +281.7 / +573.6 ps     +364.2 / +580.5 ps     +364.2 / +528.2 ps
top cells, synthesis / placed      27,276 / 47,191        27,447 / 49,185        the same
top cell area                      6,417 um2              6,632 um2              the same
top power with lanes               223.1 mW               226.4 mW               238.6 mW
top static drop, VDD / VSS         1.602 / 1.616%         1.626 / 1.639%         1.712 / 1.726%
both levels' drop (make check-ir)  1.953 / 1.939%         2.007 / 2.007%         2.117 / 2.116%
flat func_a SS setup, quiet        +38.1 ps               +81.6 ps               +29.3 ps
flat func_a SS setup, coupled      +15.0 ps               +56.5 ps               +2.1 ps
flat hold, FF, quiet / coupled     +10.5 / +5.7 ps        +8.5 / +3.2 ps         +8.5 / +3.2 ps
SLVT share, lane / top             20.3% / 8.2%           11.9% / 5.4%           the same
skew in a lane / lane to top, SS   12.5 / 37.5 ps         15.2 / 43.6 ps         the same
insertion, func_a SS               497.7 ps               507.8 ps               the same
rate switch, shortest phase        470.588 ps             470.588 ps             444.444 ps
relock, worst of 32 runs           2,104 cycles           2,104 cycles           2,104 cycles
=================================  =====================  =====================  =====================

Release 1.2's layouts timed at g1125 missed setup by 11.0 ps in the lane and
by 40.1 ps flat with neighbours counted (runs/grade-01-start.rst). Their power
at g1125, measured after the release, was 26.4 mW in the lane and 235.1 mW at
the top with eight such lanes added by hand, and the lane's static drop
0.372% on VDD and 0.343% on VSS. The top's static drop at g1125 was not
measured with the lanes' currents (runs/grade-01-start.rst).

Other checks
------------

make handoff and make handoff-check then ran on the same clone and layouts,
the check with the two changes of commit 452db4f, and passed. Every view was
read as its user reads it, func_a's constraints of each grade and those of
func_b and shift were timed at every corner and held against the flat check
of their grade, and the manifest's hashes matched the files that each level's
sign-off hashed at both grades (runs/reports/release-1.3-handoff-check.txt).
The first run of the check failed, because its reading of the written
constraints did not take the new false path, and its second run counted the
36 first scan registers that only scan_in reaches as unconstrained.

``signoff validate`` read each level's configuration at both grades after the
release, at commit 9beea67, whose configuration files are those of the
release: signoff/tr_lane.toml and signoff/suhail_tr.toml as committed, which
select g1062, and a copy of each with the grade variable set to g1125, since
validate takes no -D. Each answered "The keys, types and limits are valid. No
check was run." The grade files under signoff/grades are parts of a
configuration, with no kind of their own, and validate reads them only
through the configuration that includes them.

CI (.ci/run) passed from a clean clone of commit 452db4f in 9 minutes 46
seconds on 15 cores of an otherwise idle machine, with the early sign-off of
both levels at g1125 among its parts.

Not checked
-----------

The coupled margin at g1125 is 2.1 ps in the top's Kalman filter and 8.7 ps in
the lanes' Farrow interpolators. Glitches from switching neighbours, and the
coupling between the top's wires over a lane and the lane's own wires, are not
analysed (README, Known limits). Sign-off's DRC deck checked the draw of the
release run and two more (``signoff run --only drc --seed 11`` and ``--seed
12``) with no violation, 65 of the lane's 80 windows and 313 of the top's 962
together (runs/reports/release-1.3-drc-draws.txt). After the release, draws
with seeds 13 to 16 at the lane and 13 to 21 at the top, on the same
layouts, found no violation either, and took the windows checked to 73 of
the lane's 80 and 623 of the top's 962. The lane's last three draws added one
window between them. The other windows were not checked on these layouts. The layout
report of the distance from each stream and sideband pin to its register
found the reset synchronizer behind some outputs' last gate instead of the
bank register, so that distance was not measured in the release run. The
report's trace was mended afterwards (commit a370f4e) and run again on the
top's release layout, whose DEF, netlist, SPEF and database came out byte for
byte the same: the farthest register lies 2.85 um from its pin among the
stream outputs, 2.45 um among the stream inputs and 1.73 um among the
sideband ports (runs/reports/release-1.3-port-registers.txt).
