Integration notes
=================

suhail_tr is placed once on the chip, between the block that delivers the
receiver's sample stream and the block that takes the aligned subcarriers. It
is delivered as one hard block. Inside it, eight copies of the lane partition
(tr_lane, each with its own two-clock SRAM) sit in two rows of four over a band
along the south edge that holds the top's own logic and the clock muxes. What
the ports carry, and how they behave, is given in the interface.

Hand-off views
--------------

``make handoff`` produces the views below from the last routed layout of both
levels, into build/handoff/. Nothing there is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - suhail_tr.gds
     - Layout of the whole block, with the eight lanes merged in from the
       lane's own layout
   * - tr_lane.lef
     - Abstract of the lane partition as the top was placed and routed
       against it
   * - suhail_tr.lef
     - Abstract of the block, with its outline, pins, obstructions and
       supply straps
   * - suhail_tr_ss.lib, suhail_tr_tt.lib, suhail_tr_ff.lib
     - Timing model of the block at the slow (0.63 V, 100 C), typical and
       fast corners
   * - suhail_tr.v
     - Routed, scan-stitched netlist of the top, with the tr_lane module
   * - suhail_tr.spef, tr_lane.spef
     - Extracted parasitics of the top and of the lane
   * - suhail_tr_func_a.sdc, suhail_tr_func_b.sdc, suhail_tr_shift.sdc
     - Constraints for each mode
   * - suhail_tr.pins
     - Pin order along the south edge, from west to east

The kit gives the SRAM (fakeregfile_128x64) an abstract and a typical Liberty
view but no layout. Each of the eight memories is therefore an empty cell of
that name in suhail_tr.gds, which must be replaced by the memory's layout, and
DRC and LVS see it as a black box.

Outline and pins
----------------

The block is a rectangle of 1.4:1 with its long side to the south. Its outline
is fixed at RTL freeze and given by suhail_tr.lef. The block routes its signals
on M1 to M7 and its power grid on M8 and M9, so the chip routes no signals over
it.

Every signal pin is on the south edge, on M5 and M7. The pins follow the
neighbours' order, which interleaves the streams by sample slot across all
eight lanes. Slot k of the 512-bit words belongs to lane k mod 8, so each
lane's samples lie at four places spread over the whole edge. The clock pins
are in the middle of the edge, above the clock muxes, and the scan and sideband
pins are at both ends. suhail_tr.pins is the reference for the order, and
suhail_tr.lef for each pin's layer and position.

Power
-----

The block has one supply (VDD) and one ground (VSS) and carries its grid on M8
and M9 straps. The chip's grid lands on the M9 straps, which suhail_tr.lef
gives as the supply pins. The M8 straps lie over the lanes' M6 straps and join
them through stacked vias.

The specification's static IR-drop limit is 3% per rail, counted from the
block's straps to every cell. It is shared out between the levels, since their
drops add: 2.0% at the top, down to the lanes' supply pins, and 1.0% inside
each lane. Each SRAM is counted at 3 mW, as the requirements state. The drop
on the chip's grid up to the M9 straps is outside this budget.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Source and use
   * - clk_a
     - 1.0625 GHz
     - PLL output 0, rate A (func_a)
   * - clk_b
     - 750 MHz
     - PLL output 1, rate B (func_b)
   * - scan_clk
     - 200 MHz
     - Chip test controller, scan test only

clk_a and clk_b are asynchronous to each other and meet only at the rate mux,
which makes clk_core from one of them. A second mux puts scan_clk on clk_core in
test. Every register and SRAM of the block runs on clk_core or on a gated branch
of it. From each PLL output to any register or SRAM clock pin the insertion
delay is at most 600 ps, with at most 80 ps of skew within a partition and
100 ps between lanes and top. The block's Liberty carries its insertion.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 42

   * - Mode
     - clk_core
     - test_mode
     - scan_en
     - Setup and hold uncertainty in the SDC
   * - func_a
     - clk_a
     - 0
     - 0
     - 28 ps and 8 ps
   * - func_b
     - clk_b
     - 0
     - 0
     - 40 ps and 8 ps
   * - shift
     - scan_clk
     - 1
     - 1
     - 40 ps and 8 ps

sb_rate_sel selects the rate and may change at any time. The block takes it
through a synchronizer, lowers s_axis_tready, lets the output drain on the old
clock, stops clk_core for a few cycles while the rate mux changes over without
a glitch, and reports the new rate on sb_rate_ack. s_axis_tready rises again
32 cycles after sb_rate_ack changes. Both PLL outputs must run during a
switch, and the selected one when rst_n rises. Every lane relocks within 4,000
cycles of the change of sb_rate_ack.

The stream ports are timed against the PLL output that clk_core carries, so
the neighbours change over with the block. Both run on the old PLL output
until sb_rate_ack changes and must run on the new one by the time
s_axis_tready rises. Between the two, s_axis_tready and m_axis_tvalid are low
and the block ignores its stream inputs, so a neighbour may move its clock at
any point and its outputs may glitch meanwhile. A neighbour can take
sb_rate_ack through a synchronizer of its own, which leaves most of the 32
cycles for the change. A source that waits on s_axis_tready loses no beat
across a switch, and the receiver sees every output beat on the old clock or
on the new one.

Resets
------

rst_n is asserted low and may come from any domain. It enters the block only
through reset synchronizers, one for each of clk_a, clk_b, scan_clk and
clk_core, which assert at once and release on their own clock. While it is
low clk_core is stopped and the ports are held at their reset values, so it
needs no clock and no minimum width beyond the cells' own. After it rises,
clk_core starts on the clock that sb_rate_sel selects, the lanes take their
synchronous reset in the first few cycles, and s_axis_tready rises when the
block is ready for the first beat. With test_mode high every reset is
held released, so the state left by a scan test must be cleared by rst_n
before functional use.

Scan
----

The block has 36 chains, four in each lane (scan_in[4i+3:4i] and
scan_out[4i+3:4i] for lane i) and four in the top (bits 35 to 32). Chains stay
inside their partition and are stitched by location. They shift on scan_clk
with scan_en high and test_mode high, and the tester must give 4 scan_clk
cycles after test_mode rises before the first shift.

The scan flops are muxed-D flops (SDFH) with an inverted output only, so each
flop inverts the data passing through it, and a chain with an odd number of
flops delivers the complement of what was shifted in. The netlist gives every
chain's order and length, and the patterns must follow each chain's polarity.

Not scanned are the registers of the two clock muxes and the reset
synchronizers, which would stop clk_core or release a reset if shifted, and
the contents of the SRAMs. The gates of the clock muxes have their test enables
tied low. Every other clock gate opens with scan_en.

Port budgets
------------

The budgets below are the specification's. They count from the mean arrival of
the clock at the block's port registers, so a neighbour balances its clock to
that arrival, which the block's Liberty gives. Every stream pin has its
register within 10 um of the pin. Sign-off drives each input with a BUFx4_ASAP7_75t_L and loads each output
with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Input delay, max
     - Input delay, min
     - Output delay, max
     - Output hold
   * - func_a
     - 425 ps
     - 30 ps
     - 375 ps
     - 20 ps
   * - func_b
     - 600 ps
     - 30 ps
     - 535 ps
     - 20 ps
   * - shift
     - 2.0 ns
     - 30 ps
     - 2.0 ns
     - 20 ps

In shift, the 2.0 ns is 40% of the 5 ns scan_clk period and applies to the
scan ports.

Estimates and results
---------------------

Some figures rest on views that are not exact and are estimates:

* The SRAM has a typical Liberty view only. Its timing at the slow and fast
  corners is that view with a 10% derate, so every path through a memory, and
  the memory's share of each timing model, is an estimate. These paths are
  registered on both sides inside the lane and do not reach the block's ports.
* Each SRAM's power is the 3 mW of the requirements, not a model's figure, so
  the block's power and static IR drop rest on that number.
* The top is placed, routed and checked against the lane's abstract. Its
  timing across the lane boundary is confirmed by flat timing across the
  hierarchy, and its other figures rest on the abstract.

The figures that the runs measure (timing, insertion and skew, area, power, IR
drop, cell counts) are recorded in runs/, in one table and a record for each
run that decided something. The README's table sets them against the targets
and says whether the block is signed off.
