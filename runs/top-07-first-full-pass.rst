top-07: whole sign-off of the top after RTL freeze
==================================================

The top was built from the frozen RTL (ad56789) on the views of lane-05 and
signed off in func_a, func_b and shift at the slow, typical and fast corners.
The RTL since top-06 adds the rate-switch handshake at the stream ports and
the scheduled common skip.

The first whole run of this pass (on the RTL before the scheduled skip) found
the M9 straps too wide, which the earlier runs' sampled windows had missed::

  fail rule/M9.W.5: 33 of 'Max. width of M9 : 2000nm' at (167.00, 130.28) ...

Each rail's 8 um strap became straps of 1.8 um. A group of three, 2.8 and
then 3 um apart, lost its middle strap in the grid builder, so that the
bumps at the middle found no wire::

  error drop/VDD: power.sources: ['M9', 5.0, 4.8] lies on no wire of VDD

Each rail now has a pair 6 um apart, and each bump feeds both. The drop at the
top rose from 1.25% to 1.53%, against 2.0%. The same pass moved the rate mux's
select crossings to a listed entry, because the structural check reads each
side's shut report (enable OR hold) as a join of two signals that can glitch.
make check-rate-switch stands for them.

===========================  ==============  ==============
figure                       top-06          top-07
===========================  ==============  ==============
func_a SS setup slack        22.8 ps (flat)  27.6 ps
FF hold slack                10.7 ps (flat)  10.4 ps
cells (synthesis)                            26,826
static IR drop               1.25%           1.53%
insertion, clk_a                             521 ps
lane-to-top skew, worst      33 ps           48.5 ps
DRC, LVS                     M9 width        clean
===========================  ==============  ==============

What failed or went unchecked: test=lane_reset, as at the lane (bench,
coverage and the gate simulations). Power, ir and levels could not read the
lane's report, which the lane's run beside it was rewriting; power and ir then
passed alone on the same layout (214.3 mW, 1.53%), and levels waits for the
lane. runs/signoff.csv has no top row yet. Mutants passed (2 of 2). Flat
timing across both levels (make check-flat) passed in every mode at both
corners, with +14.5 ps of setup in func_a and +7.2 ps of hold at the fast
corner.
