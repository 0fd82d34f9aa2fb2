lane-03: south rail without vias
================================

Static drop on VSS read 8.2% against the limit of 1.0%, all of it on the core's south rail: every
cell of the bottom row sat at 52 to 58 mV, the next row at under 3 mV::

  fail drop/VSS: 8.243 % (at most 1), 57.7 mV at output874 (64.098, 0.27)

The grid had joined the south rail to one M5 strap of thirteen. It leaves out a via stack that
would come near a pin, and the south pins on M5 stood 0.06 um from the strap bands, so only the
strap beside the gap between two pin groups got its vias. Running the straps to the die's edge
alone did not change that (7.6%), and it showed a second spot: the rows beside the SRAM end at its
keep-out, 4.4 um east of the last periodic strap, where the SRAM clock buffers drew 1.1% on VDD.

The pins now keep 0.2 um clear of the strap bands, and one more pair of M5 straps runs along the
SRAM's west keep-out edge. The south rail then has a via stack on every VSS strap, and the rows
beside the SRAM are fed at both ends.

========  =============  =============  ==========
rail      before         straps to edge  after
========  =============  =============  ==========
VDD       passed         1.10%           0.32%
VSS       8.24%          7.61%           0.35%
========  =============  =============  ==========

The lane draws 23.8 mW on the workload, 3.1 mW of it in the SRAM. The drop is an estimate: the
SRAM counts only the 3 mW of the limits and the power that its view states, and the workload run
of the testbench did not pass on the RTL yet, though it gave the activity. Setup (+8.3 ps) and hold
(+11.7 ps) at sign-off moved by under 1 ps.
