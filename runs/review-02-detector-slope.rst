review-02: the lane bench's detector slope
==========================================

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
1.1, so it is not part of that release's sign-off. The lane's bench, coverage
and mutants were run again on it with sign-off's --only (runs.csv,
review-02).
