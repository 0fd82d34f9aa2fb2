review-03: the review draws' survivors after release 1.1
========================================================

The two review draws of mutants at the top (review-01) failed the bar of 85%
for the whole logic, with 25 and 24 of 30 caught. After the checks of commit
679c07d, the seed 12 draw caught 25 of 30 when rerun by hand, still one short.
Three further bench commits after release 1.1 catch four more of their
survivors:

=======  ==================================================  ===================================
commit   test and change                                     survivors caught
=======  ==================================================  ===================================
857a9f6  ppm_neg: 9,000 cycles of sample beats in every      lane 0 skip_target loaded on every
         cycle after its common skips over idle cycles       cycle (seed 12)
5347513  ppm_pos: odd lanes copy the even lane below them,   lane 4 product_valid stuck at 1
         and each pair's words and registers must agree      (seed 12)
dd06e87  skew: every lane skips in two updates in a row,     deskew read void_hit and void_slot
         one void for each skip, the voids 65 apart          of the second entry (seed 11)
=======  ==================================================  ===================================

Each new check failed on its mutant, both in a scratch copy of the RTL and on
sign-off's mutated netlist rebuilt with the new bench::

  ERROR tick 22573 (21263395): lane 0: symbol 19276 decides wrongly (bits 84, X even -56/56, Y even 56/56)
  ERROR tick 1593 (1500235): lane 5 sample 1 is 530d, its twin lane 4 gives 530c
  ERROR tick 30734 (28951057): lane 6 applied 2 skips, but 1 void beats were seen
  ERROR tick 30734 (28951057): lane 7 voids at read positions 20674 and 20682, expected 65 apart

The void-slot lines come from the bench one step before the committed one,
which differed only in the wait for relock. The committed bench was run on
scratch copies of the RTL with the change in every lane's second entry, where
it failed with "lane 1 applied 2 skips, but 1 void beats were seen".

Sign-off on commit dd06e87, each run into a folder of its own beside the
others (gatesim 5 threads, bench 4, each draw 3):

=============================================  ==========================================
run                                            result
=============================================  ==========================================
--only lock,design,gatesim                     PASS, 24 of 24 (routed netlist, new bench)
--only lock,design,bench,mutants,coverage      PASS, bench 17 of 17, mutants 29 of 30 and
                                               18 of 20 (the release draw, as before),
                                               coverage 98.5% / 98.6% (was 98.3% / 98.3%)
--only lock,design,mutants --seed 11           PASS, 28 of 30 and 19 of 20 (was 25 of 30)
--only lock,design,mutants --seed 12           PASS, 26 of 30 and 19 of 20 (was 24 of 30)
=============================================  ==========================================

The survivors left in the review draws are those argued in review-01: seed 11
symbol_count bit 29, the answer_due reset value and the restart's quiet
condition inverted; seed 12 the quiet condition without sum_valid, reset
synchronizer a without test_mode, lane 0 load_tag without reset, read_turn
never reset and the core reset synchronizer's first stage. None of them is
caught, and the arguments for the core reset synchronizer and answer_due
rest on reasoning and compared traces, not on a proof.

These commits come after release 1.1 and are not part of its sign-off. The
whole sign-off with the release bars was run again on commit 6311584, which
holds them and the lane bench's slope check, on the release layouts. Both
levels passed, with the same figures as release 1.1::

  SIGNOFF PASS suhail_tr: 32 passed; not applicable: frozen, antenna
  SIGNOFF PASS tr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The outputs are runs/reports/after-1.1-top-signoff.txt and
after-1.1-lane-signoff.txt.
