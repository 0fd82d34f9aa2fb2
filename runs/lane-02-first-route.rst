lane-02: first routed lane
==========================

The lane RTL was synthesized once at full size and laid out at the outline fixed from it. The
flow ran from synthesis to the hand-off views without a stop: no global-route overflow, no
router DRC, and setup and hold met at both layout corners.

Outline
-------

Synthesis gave 24,986 cells and 3,735 registers in 3,650 um2 of standard cells. Swapping every
flop for its scan twin adds 272 um2, and taps and port buffers about 110 um2. With the SRAM's
281 um2 that is about 4,310 um2 to be placed, which at 60% needs 7,180 um2 of core. The plan's
70 x 90 um was scaled by the same factor in both directions and snapped to the grids: the width to
a multiple of 0.432 um (the site and the M5 pitch) and the height to whole rows of 0.27 um. The
lane is 75.168 x 96.12 um (aspect 1.28), with a core one row short of the south and north edges.
Placed with its port and repair buffers, the core is 60% full.

Sign-off subset
---------------

``--only slack,electrical,clocks`` on the finished lane passed every item::

  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  clocks       24 of 24 items passed
  figures: period_ns=0.94118 setup_slack_ns=0.008808 hold_slack_ns=0.011417

=================  ========  ========  ========
mode               SS setup  TT setup  FF hold
=================  ========  ========  ========
func_a             +8.8 ps   +210 ps   +11.4 ps
func_b             +284 ps   +355 ps   +11.4 ps
shift              +1751 ps  +1821 ps  +11.4 ps
=================  ========  ========  ========

The clk_lane tree arrives at 142.6 ps at SS (the budget is 180 ps), clk_core at 135.8 ps after
three pad buffers at its root, with 11.5 ps of skew between registers and 4.4 ps at the port
registers. The SRAM's wclk and rclk arrive 18 and 20 ps after their registers' mean.

What failed
-----------

The first whole run stopped every netlist check: the SRAM clock buffers and their nets had the
same names, which a Verilog reader refuses. They now differ. The bench failed on the RTL itself
(lanes not in lock after 8,000 cycles), so coverage, mutants, gate simulation and the power
workload could not be judged on this layout. The specification named by the design description
did not exist yet.
