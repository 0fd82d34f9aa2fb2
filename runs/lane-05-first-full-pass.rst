lane-05: whole sign-off of the lane after RTL freeze
====================================================

The lane was built from the frozen RTL (ad56789) through synthesis, floorplan,
grid, placement, scan, clock tree, routing, ECO and finish, and the whole
sign-off ran on it in func_a, func_b and shift at the slow, typical and fast
corners. The lane now takes a scheduled common skip on its own port
ph_skip_index. Its first build stopped in the floorplan, because the pin plan
has no place for a port it does not name::

  Error: 2_floorplan.tcl, 39 pin ph_skip_index[7] has no place in the pin plan

The port joined the loop group, and the next whole run found it untimed::

  fail unlisted/func_a: 8 crossings with no [[crossing]] entry:
       ph_skip_index[7] (asynchronous) to u_phase.update_skip_index[7] (clk_lane)

It now carries the lane's port budget with the other loop inputs, and every
layout, timing, power and clock check passes:

===========================  ==============  ==============
figure                       lane-04         lane-05
===========================  ==============  ==============
func_a SS setup slack        25.2 ps         32.0 ps
FF hold slack                11.6 ps         9.6 ps
cells (synthesis)            25,320          25,699
cell area                    4,143 um2       4,161 um2
utilization (sign-off)                       62.3%
power (workload)             23.7 mW         23.8 mW
static IR drop                               0.34%
skew in the lane                             9.3 ps
DRC, LVS                     clean           clean
===========================  ==============  ==============

What failed: the bench run test=lane_reset, and with it coverage and mutants,
which need every run to pass, and the gate simulations of that run::

  ERROR tick 9793: sb_lock[7] high 9414 sample beats after the reset, not before 9472

Lane 7's restart ends two sample beats after a dump, and the lane's lock
count must start with the next dump. It rose one dump early, which points at
the top counting the dump whose sum was taken during the restart. The miss
stands in signoff/pending.
