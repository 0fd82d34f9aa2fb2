review-02: the lane bench's detector slope, and the main bench's switch count
=============================================================================

Detector slope
--------------

The lane bench's workload case reads the detector at +1/8, -1/8 and 0 sample
of timing error on full-scale QPSK and allowed 10,000 around each of the
model's readings (29,943 and -566). The readings scatter by up to 4,000 with
the symbols drawn, and at the benches' level of 56 they fall near 21,000, so
a level of 56 could pass as full scale.

The case now also checks the slope, half the difference of the two offsets'
readings, within 5,000 of 29,943. The offset on the symbol cancels in the
difference, so the slope scatters much less than either reading. The bench
was built with the simulator on its own, as in sign-off, and run with seeds 1
to 12. The same bench with the source at level 56 (QPSK_STEP in place of
FULL_SCALE_STEP, in a scratch copy) is the bad input:

=============  ======================  ==========================
source         slope over seeds 1-12   verdict
=============  ======================  ==========================
full scale     26,954 to 31,897        BENCH PASS, 12 of 12
level 56       19,685 to 22,954        BENCH FAIL, 12 of 12
=============  ======================  ==========================

::

  good seed 3: case workload ok: detector 27785, -26122 and -108 at +1/8, -1/8 and 0 sample, slope 26954
  bad seed 12: FAIL cycle 1171: detector slope 22954 per 1/8 sample, expected 29943 at full scale

With the old check alone, seeds 2, 4, 6 and 8 to 12 of the level-56 source gave only
the slope's error, so they would have passed. The change comes after release
1.1, so it is not part of that release's sign-off. On commit 0d081a8, sign-off
with --only lock,design,bench,mutants,coverage at the lane passed::

  PASS  bench        16 of 16 items passed, 272 s
  PASS  coverage     3 of 3 items passed, 272 s      lines 246 of 246, branches 156 of 156
  PASS  mutants      2 of 2 items passed, 366 s      all 30 of 30 caught, control 20 of 20

Switch count
------------

The main bench printed 28 cycles from sb_rate_sel to sb_rate_ack in a switch
to rate B, against the specification's 27 and make check-rate-switch's 23 at
most. The bench's count is in ticks of the old clock, which go on through the
up to 4 cycles of the new clock before the ack. Four cycles of clk_b are 5.7
of clk_a. Counted in clk_core edges, the same bench gives 3 to the fall of
s_axis_tready, 19 of the old clock and the ack on edge 4 of the new one,
26 in all, and it checks that edge count against the specification::

  rate 1: s_axis_tready low 3 cycles after the select, ack 25 cycles after that, tready high 32.02 cycles of the new clock after the ack
  rate 1: sb_rate_ack changed on edge 4 of the new clock after edge 19 of the old one from the fall of s_axis_tready

These lines are from test=rate_switch in the release 1.1 sign-off of the top.
No limit was missed, and the printed count is left as it is.
