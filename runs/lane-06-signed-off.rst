lane-06: the lane signed off
============================

The lane's layout is that of lane-05, rebuilt from the same RTL and constraints
with identical results. Two changes outside the lane closed the function
checks.

The reduction at the top now takes a lane's membership at the dump rather
than when it captures the sum, three cycles later. Before, a lane whose
restart ended in those three cycles had that dump counted toward its lock,
which test=lane_reset caught::

  ERROR tick 9793: sb_lock[7] high 9414 sample beats after the reset, not before 9472

With it every bench run passes, at both levels, on the RTL and on both
netlists.

The top's bench reached 25 of the 30 mutants drawn in the lane, one short of
the limit. The survivors sat in behaviour that the top never drives: an index
load or a scheduled skip in an idle cycle, ph_skip_index moving while a skip
waits, more than 255 skips, a one-cycle lane reset and the memory's last slot
around a reset. A lane bench (tests/lane_tb.sv, two seeds of about 5,100
cycles) drives the lane's ports there and checks each case against the port
rules, and sign-off runs it beside the top's bench::

  PASS  mutants      2 of 2 items passed, 2755 s
  SIGNOFF PASS tr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===========================  ==============  ==============
figure                       lane-05         lane-06
===========================  ==============  ==============
verdict                      FAIL            PASS
bench runs passing           11 of 12        12 of 12
mutants caught (all)         25 of 30        30 of 30
mutants caught (control)     16 of 20        20 of 20
line / branch coverage       not measured    96.7% / 97.4%
gate simulations             1 run failing   24 of 24
func_a SS setup slack        32.0 ps         32.0 ps
FF hold slack                9.6 ps          9.6 ps
power (workload)             23.8 mW         23.8 mW
static IR drop               0.34%           0.34%
===========================  ==============  ==============

Six checks had nothing to judge, with the sign-off command's reasons::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
