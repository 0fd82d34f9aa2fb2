top-01: a clock tree that reaches the lanes with their registers
================================================================

The first clock tree of the top was the tree builder's own, built from the test mux's output with
the lanes' clock pins, the lanes' gates and the top's registers as its sinks. It left the lane pins
on long unbuffered branches and balanced nothing against the lanes' own insertion, which their
Liberty views state (about 145 ps on ``clk_lane`` and 158 ps on ``clk_core`` at the slow corner).
With a lane view of the planned size, the lanes' clock pins saw the clock between 272 and 468 ps and
the top's registers near 255 ps, so the lanes' registers came about 200 ps after the top's.

The tree is now built in three branches from ``clk_core``:

* a spine for the lanes: one driver for each lane row on the die's middle line, each driving a
  node beside every lane's clock pins in its row. The node drives the lane's gate and, through
  buffers that match the gate's delay, the lane's ``clk_core`` pin. Delay buffers in front of the
  earlier row's driver bring both rows together.
* the top's ungated registers, from a root buffer with a delay line in front of it.
* the top's own clock gates, from a root buffer with a delay line of its own. Each gate whose
  registers see the clock early gets delay buffers at its clock pin, because the tree builder does
  not balance gated branches on the nets it is given.

Each delay line is lengthened until its registers' mean arrival meets the lanes' registers' mean
(lane pin plus the lane's insertion). The clock muxes were also placed right above the clock pins,
which took the PLL outputs' branch from 60 to 33 ps.

A first version drove the eight lane nodes from one net given to the tree builder; it built a
balanced tree of about 200 ps from the muxes to the nodes, and the lanes' registers arrived at
about 620 ps. The spine reaches the nodes in about 110 ps.

Arrival at the slow corner. The first two columns are from placement, the first with a lane view of
the planned size and 180 ps of insertion, the second as the layout tool's late arrival; the last is
the mean of early and late after routing and extraction. All three use the layout's constraints on
``clk_a``.

=============================  ==============  ==============  ==============
                               builder's tree  one trunk net   three branches
=============================  ==============  ==============  ==============
lanes' registers (pin + lane)  452 to 648 ps   598 to 637 ps   433 to 464 ps
top registers                  247 to 282 ps   624 ps (mean)   453 to 478 ps
spread of all clock pins       about 400 ps    about 40 ps     43 ps
spread at the fast corner      not measured    not measured    22 ps
=============================  ==============  ==============  ==============

The top's registers are given from 1% to 99% in the last column; the earliest and latest single
registers lie at 452 and 480 ps. The lane's insertion in these figures is its Liberty's. The
sign-off's clock check and flat timing across both levels judge the final figures.
