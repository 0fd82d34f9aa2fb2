release-1.1: the review's fixes on release 1.0's layouts, signed off at both levels
===================================================================================

Release 1.1 changes no RTL and no layout. Its flow inputs differ from release
1.0 only in the comment of the top's repair hook, which changes every stage's
key, so both levels were rebuilt from a clean checkout of commit 6d783f5
with an empty build folder by ``make signoff SIGNOFF_THREADS=11``. The rebuilt
DEF, netlist and SPEF of both levels are byte for byte those of release 1.0.

That first run gave SIGNOFF PASS for the lane and failed one item at the top,
the gate-level simulation of the routed netlist in test=test_mode::

  FAIL  gatesim      23 of 24 items passed, 1211 s
          fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR tick 1160 (1784959): sb_lock[1] high 911 sample beats after the reset, not before 9223372036854775807
  SIGNOFF FAIL suhail_tr (not signed off): 31 passed; failed: gatesim; not applicable: frozen, antenna

Cause and fix
-------------

The failure came with the bench's new test-mode step (commit 679c07d), which
stops clk_a before test_mode rises and writes every lane's CTRL and
lane_reset while in test mode with rst_n low. Those writes stop the lanes in
the bench's model, so the model expects sb_lock to stay low until the next
restart. The same step then shifts the chains for 40 scan_clk cycles. In the
routed netlist the registers that drive sb_lock lie on the chains, and from
tick 1160 to 1200 sb_lock shows the shifted data (fe, 83, 2d, ...), then
falls to 00 with the first capture. The RTL and the synthesized netlist have
no chains, so they passed. The netlist does what the design intends, and the
bench's expectation was wrong: the state during and after a shift has no
meaning until rst_n has acted.

Commit 405d4f6 states this in the interface description (Test mode and scan)
and rests the bench's lock check from the first shift cycle until the reset
after test mode has acted. Every other check of the step stays, including
sb_lock low in capture cycles once the lanes are stopped and every output
at its reset value while rst_n acts. The routed netlist's test=test_mode then
passed from seeds 1 to 3 and from ones in a bench build of its own, before
the sign-off below.

Release run
-----------

Release 1.1 is commit 405d4f6. Its flow inputs are those of 6d783f5, so the
layouts of the first run were kept, and sign-off ran with the release bars
at each level on that checkout (the top with 10 threads, the lane with 4 beside
it, into a folder of its own)::

  PASS  gatesim      24 of 24 items passed, 943 s
  SIGNOFF PASS suhail_tr: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS tr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top took about 75 minutes, 32 of them in its faults once the rest had
passed, and the lane about 29. The whole outputs are in
runs/reports/release-1.1-top-signoff.txt and release-1.1-lane-signoff.txt,
and those of the first run in the same folder with -6d783f5 in their names.
make handoff, make handoff-check and make checks then ran on the same
checkout and layouts (below).

What changed since release 1.0
-------------------------------

=========================================  ==============================================================
finding                                    change, and the run that shows it
=========================================  ==============================================================
one draw of DRC windows and mutants        two further draws at each level (review-01); with the
                                           release draw, DRC checked 63 of the lane's 80 windows and
                                           318 of the top's 962, all clean
flat timing without the SRAM derate        make check-flat applies the lane's 10% derate; worst SRAM
                                           read in func_a at SS +644.3 to +633.4 ps, hold at FF
                                           +196.8 to +185.9 ps; writes unchanged
relock counted from sb_rate_ack            4,000 cycles from the last change of sb_rate_sel; make
                                           check-rate-switch 2,104 over 32 runs, bench 1,533
clk_core phase held to clk_a's less 1 ps   held to clk_a's 470.588 ps, compared in femtoseconds
detector full scale and saturation         full scale defined at the port, K_d given for each level;
                                           the lane bench's saturation case takes its coverage from
                                           98.4% / 98.7% to 100% / 100%
ppm_neg gap from the pipeline              derived from the stated dump-to-lane latency of 9 cycles
unsaid limits                              crosstalk, random-cycle equivalence, the Liberty's mode
                                           and the slew and capacitance margins, in the README and
                                           the integration notes
CI time                                    four parts side by side, the floorplan check after the
                                           lane's placement; 13 min 33 s from a clean clone of
                                           34334da on 15 cores, the machine otherwise idle
=========================================  ==============================================================

Recorded figures
----------------

The top's bench figure relock_cycles now counts from sb_rate_sel, and the
bench's new checks lengthen the rate-switch run, so it was recorded again
before the release (1,405 from sb_rate_ack became 1,533 from sb_rate_sel)
with ``signoff run --only lock,design,bench,mutants,coverage --record``. The
lane's bench records no figure.

Slew and capacitance
--------------------

repair_design runs with no slew or capacitance margin. Sign-off's electrical
items give the worst pins against the Liberty limits:

========  ======  ====================================  ===========================
level     corner  worst slew (limit)                    worst capacitance (limit)
========  ======  ====================================  ===========================
tr_lane   SS      185.3 ps (320 ps)                     4.53 fF (23.04 fF)
tr_lane   FF      8.4 ps at the SRAM's rdata (227 ps)   5.38 fF (23.04 fF)
suhail_tr SS      185.8 ps (320 ps)                     9.13 fF (23.04 fF)
suhail_tr FF      133.0 ps (320 ps)                     10.82 fF (23.04 fF)
========  ======  ====================================  ===========================

Own checks
----------

make checks ran last in make signoff of 6d783f5, and again on the release
checkout after make handoff-check. Both passed with the same figures, equal to
release 1.0's except where the checks changed::

  ok   func_a SS setup WNS 23.5 ps, hold WNS 20.2 ps, 0 nets without parasitics; through lane pins 97.2 / 78.5 ps, at top ports 58.7 / 56.0 ps
       func_a SS SRAM read setup 633.4 ps, hold 184.6 ps; write setup 551.6 ps, hold 92.1 ps
       func_a FF SRAM read setup 649.0 ps, hold 185.9 ps; write setup 720.0 ps, hold 20.1 ps
  relock_cycles 2104 from the last change of sb_rate_sel over 32 runs (to A 2104, to B 1823, withdrawn 2003), limit 4000
  shortest clk_core phases over 32 runs: high 470.588 ps, low 470.588 ps, limit 470.588 ps
  RATE PASS: 32 runs, 504 switches of the select
  46188 routed nets, 2613 into the 8 lanes, 25 running over a lane for more than 1 um

The top's sign-off figures equal release 1.0's: setup +51.1 ps, hold +9.4 ps,
5,937.8 um2 of cells, 27,276 cells after synthesis, and 220.0 mW with the
lanes.

make handoff and make handoff-check ran on the release checkout after its
sign-off. Every view passed, with the same lines as release 1.0 but for the
manifest, which names the layouts' source commit 746c68a and both levels'
SIGNOFF PASS on the same files (runs/reports/release-1.1-handoff-check.txt)::

  ok   suhail_tr_func_a.sdc at SS: setup +23.48 ps, hold +20.16 ps, 0 unconstrained endpoints (sign-off 0, 1 more timed by a path delay alone); between registers +23.48 / +20.16 ps, flat check +23.5 ps / +20.2 ps
  ok   MANIFEST.txt: 22 files with their SHA-256, all match; runs 746c68a; tr_lane PASS on these layouts (23 files hashed by the run, none changed); suhail_tr PASS on these layouts (50 files hashed by the run, none changed)

Not checked, or weak
--------------------

* The release sign-off ran on layouts built from 6d783f5, not from a clean
  checkout of 405d4f6. The two commits have the same flow inputs, and the
  build's content keys rebuilt nothing.
* The lane's release run shared the machine with the top's and wrote into a
  folder of its own. The top read the lane's report of the 6d783f5 run, whose
  items and figures are the same.
* On release 1.1's bench the two review draws of top mutants fail the bar
  (25 and 24 of 30). Bench checks after the release bring them to 28 and 26
  (review-03). The survivors left, and the arguments that rest on reasoning
  alone, are listed in review-01.
* In release 1.1 the lane bench's detector-gain check cannot tell full scale
  from the benches' level of 56 (a tolerance of 10,000 around 29,943). A
  later slope check closes that (review-02).
* The other weaknesses of release 1.0 stand: SRAM timing and power from a
  typical-only view, no LVS deck or antenna rules in the kit, one set of RC
  rules for every corner, and the block's Liberty from func_a alone.
