review-01: second and third draws of DRC windows and mutants
============================================================

Sign-off's DRC deck runs on a sample of windows and its mutants come from one
draw, so release 1.0 was checked again with two other draws at each level
(``signoff run --only drc,mutants --seed 11`` and ``--seed 12``, 5 threads a
top run and 3 a lane run, on the release 1.0 layouts, which a rebuild at
746c68a reproduced byte for byte). scripts/drc_windows.py counts the distinct
windows that draws checked together, each window known by the boxes of its
layers.

DRC
---

Every window of both draws is clean at both levels. The markers outside the
judged rules lie only in the rules that the kit's stock blocks break too, as
sign-off notes (lane 12,809 and 13,528, top 92,641 and 94,786), so no fix was
needed.

=========  ================  ================  ==================================
level      seed 11           seed 12           distinct windows of both draws
=========  ================  ================  ==================================
tr_lane    36 windows, 0     36 windows, 0     51 of 80 (63.8%)
suhail_tr  193 windows, 0    193 windows, 0    262 of 962 (27.2%)
=========  ================  ================  ==================================

The draws overlap far more than uniform sampling would give (124 of the top's
193 windows of seed 12 were also in seed 11), so the deck's draw is not
uniform. The count with the release draw is in runs/release-1.1.rst.

Mutants
-------

The lane's own bench caught both lane draws within the bars (seed 12 with no
survivor). Both top draws failed the bar of 85% for the whole logic: seed 11
caught 25 of 30 and seed 12 caught 24 of 30 (one more proved equivalent),
against 29 of 30 for the release draw, so the top bench's strength depends on
the draw::

  seed 11  FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  seed 12  FAIL  mutants  all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Each survivor was made by hand in a scratch copy of the RTL and run on the
bench. The benches gained checks (commit 679c07d) for those that a port can
show, and the others are argued below.

=====  ============================================================  ==============================================
draw   survivor                                                      outcome
=====  ============================================================  ==============================================
L11    lane_read read_done stuck at 1                                equivalent: the SRAM changes rdata_out only on
                                                                     a read, so rd_data is the same at every edge
                                                                     (port traces equal in all 12 lane runs)
L11    lane_farrow saturation bound 127 read as 125                  caught, lane config: samples at 126
T11    lane 2 symbol_count bit 29 stuck at 0                         not visible: needs 2^29 symbols after reset
T11    deskew read, read inverted in void_hit                        caught, skew: two lane skips in a row
T11    lane 2 detector product_sum bit 0 stuck at 0                  caught, workload: TED over 100 dumps
T11    reduce, answer_due reset value of lane 2                      not visible: the extra capture adds zeros while
                                                                     every lane restarts (12 runs' output equal)
T11    test mux hold_0 never reset                                   caught, test_mode: clk_a stopped
T11    deskew read, record_change on the wrong cycle                 caught, skew: step back without idle cycles
T11    restart quiet condition inverted                              not caught: differs only in void words and an
                                                                     INDEX read inside a restart span (below)
T11    lane 4 held_freq load inverted                                caught, rate_switch: held frequency
T11    deskew read, void_slot compare inverted                       caught, skew: two lane skips in a row
T12    lane 4 detector product_valid stuck at 1                      caught, ppm_pos: twin lanes
T12    lane 5 config reset ignores test_mode                         caught, test_mode: CTRL kept through lane_reset
T12    restart quiet ignores sum_valid                               not visible: port traces equal in all 12 runs
T12    reset synchronizer a ignores test_mode                        not visible in legal use: only with rst_n low
                                                                     in test mode, where side A reaches nothing
T12    lane 0 load_tag ignores reset                                 not visible at the top: port traces equal in all
                                                                     12 runs; the lane's bench catches it
T12    deskew read_turn never reset                                  equivalent: all it feeds is reset one edge later
T12    lane 0 skip_target loaded on every cycle                      caught, ppm_neg: skips without idle cycles
T12    core reset synchronizer first stage stuck at 1                not visible against the interface: the core
                                                                     leaves reset one clk_core cycle sooner
=====  ============================================================  ==============================================

The void-slot, skip_target and product_valid survivors were caught after
release 1.1 (commits 857a9f6, 5347513 and dd06e87), and both draws were then
run again through sign-off (review-03).

The two void-slot survivors touch only a lane's second void entry, which is
used only when a lane takes a second lane skip before the void of its first
has been read. test=skew now ends with the loop frozen and K_C and K_SIGMA_i
set for single updates, so that every lane skips in two updates in a row,
and checks one void beat for each skip and the two voids of a lane exactly 65
read positions apart.

The skip_target survivor follows the held skip index except in the cycle that
brings a new update. Every common skip of the old bench came over idle cycles,
so the held update always named the current target. test=ppm_neg now ends
with 9,000 cycles of sample beats in every cycle.

The product_valid survivor adds a product on a beat without a symbol, which
the old bench accepted within its sample tolerance. test=ppm_pos now gives
every odd lane a copy of the even lane below it, and each pair must give
equal words and equal lane registers. The specification has no rule for
twin lanes. The check rests on the lanes being the same partition driven by
the same update equations, as the bench's check of X against Y does.

The two restart survivors move the index load within the restart span. With
sum_valid ignored, the port traces of all 12 runs are equal, from zeros and
from random initial states. With the condition inverted, they differ only in
the words of lanes flagged void while they restart, and in one INDEX reply of
test=config read while lane 0 restarts (0x1d against 0x1e). The
specification loads the index within the span and leaves the words and INDEX
there open, so no check can judge either without a rule of its own. The
load_tag survivor acts only when a reset finds a load pending or a tagged
load comes on a beat without a symbol. The top sends ix_load only with a
sample beat to that lane, so neither happens, and the port traces of all 12
runs are equal. The argument for the core reset synchronizer still rests on
reasoning.
