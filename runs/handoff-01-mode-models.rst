handoff-01: a timing model for each mode
========================================

The hand-off of release 1.3 held the block's timing models in func_a alone,
written with g1062's constraints. Rate B through them needed every arc
related to clk_b by hand and moved by 1.2 ps, shift could not be timed
through them, and make handoff-check read the models for their pins and arcs
without timing them.

Fix
---

make handoff now writes a model for each mode at each corner
(suhail_tr_func_b_ff.lib), each in a layout session of its own corner and
mode with that mode's constraints. func_a keeps one model per corner for both
grades: written with g1125's constraints, the SS model gives the same hold
and setup within 1.5 ps in the context below.

make handoff-check times each model at SS and FF in a context of one
instance with the mode's clocks, drivers, loads and budgets, and compares it
with make check-flat in the same mode. The flat run now writes the register
that its port delays count from, with its early and late clock arrival, and
its worst port slack taken without the credit for the clock path that this
register shares with the port registers (ports.txt). On the release 1.3
layouts every model passes, for example::

  ok   suhail_tr_func_b_ff.lib in func_b at g1062 FF on clk_b against the flat check: input setup +530.7 ps (flat +543.8, -13.1), input hold +42.9 ps (flat +49.1, -6.2), output setup +485.5 ps (flat +524.0, -38.5), output hold +27.8 ps (flat +16.6, +11.2), 515 inputs timed (flat 515), 570 outputs timed (flat 570)

====================================  ==============================  ==============================
make handoff                          release 1.3                     now
====================================  ==============================  ==============================
timing models of the block            func_a at SS, TT, FF            func_a, func_b, shift at SS,
                                                                      TT, FF
rate B and shift through a model      by hand, shift not at all       their own models
models timed by make handoff-check    none                            SS and FF of each mode, func_a
                                                                      at both grades (8 sessions)
largest difference from flat timing   not measured                    +11.2 ps output hold (FF),
                                                                      -365.5 ps scan_en setup (SS)
====================================  ==============================  ==============================

The output hold that the models give is 5.9 to 11.2 ps larger than the flat
block's in every mode, so the comparison allows 15 ps above the flat figure
and 10% of the period below it (Integration notes, Timing models).

Bad inputs
----------

Two models read in the wrong session both fail the check::

  FAIL suhail_tr_func_a_ss.lib in func_b at g1062 SS on clk_b against the flat check: a figure is missing or not a number, the model's ports may be untimed (0 inputs and 0 outputs timed)
  FAIL suhail_tr_func_a_ff.lib in func_a at g1062 SS on clk_a against the flat check: input setup +129.6 ps (flat +176.3, -46.7), input hold +200.1 ps (flat +70.2, +129.9), output setup +420.0 ps (flat +122.5, +297.5), output hold -163.5 ps (flat +79.9, -243.4), 515 inputs timed (flat 515), 570 outputs timed (flat 570)

The view session also fails a func_a model renamed as func_b's, whose setup
arcs are mostly against clk_a (517 of them).

What was not checked
--------------------

The TT models are read for pins and arcs but not timed, since the flat check
has no TT run. On the build used here the manifest check fails, because the
top's GDS was written again by the finish stage after the top's sign-off runs
of release 1.3 and no longer has the hash that they recorded. Every other
line of make handoff-check passes (47 of 48).
