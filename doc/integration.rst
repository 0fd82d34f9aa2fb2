Integration notes
=================

suhail_tr is placed once on the chip, between the block that delivers the
receiver's sample stream and the block that takes the aligned subcarriers. It
is delivered as one hard block of 362.988 x 259.470 um. Inside it, eight copies
of the lane partition (tr_lane, each with its own two-clock SRAM) sit in two
rows of four over a band along the south edge, which holds the top's own logic
and the clock muxes. Every signal pin is on the south edge. The ports and their
behaviour are specified in the Interface, and the clocks, resets and floorplan
in the Specification.

Measured figures in these notes are those of release 1.8, at speed grade
g1062 unless g1125 is named. They come from the routed layouts of both levels
that the hand-off views are written from, from flat timing of the whole block
across both levels, and from each level's sign-off. Release 1.8 lays out the
top again from changed RTL. It keeps the lane of release 1.3 unchanged, and
the lane's sign-off gives release 1.3's figures. The few figures that a
section marks as those of an earlier release were not measured again.
Release 1.8 keeps release 1.2's floorplans and power grids.

Outline and layers
------------------

The outline is fixed at RTL freeze. Lanes 0 to 3 form the lower row from
y = 50.22 um and lanes 4 to 7 the upper row from y = 158.22 um, in columns at
x = 13.824, 100.656, 187.488 and 274.320 um, all unrotated.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Layer
     - Use
   * - M1
     - Cell rails only
   * - M2 to M4
     - Signals, and cell rails on M2
   * - M5
     - Signals, input pins, and power straps in the band and the channels
   * - M6
     - Signals, and the lanes' own power straps
   * - M7
     - Signals, output and clock pins, and north-south power straps over the
       lanes, under the M9 straps, that join the lanes' M6 straps to M8
   * - M8
     - Power straps only
   * - M9
     - Power straps only, which are the block's supply pins

The top routes signals on M2 to M7 and its clock nets on M4 to M7. Inside the
lanes, signals stay on M2 to M6.

Nets into and over the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes' abstracts obstruct M1 to M6, so the top reaches a lane only at its
pins and can cross it only on M7 (and on M5 for less than 2 um at a lane's
edge). Both levels are repaired with the delay that switching neighbours add,
and make check-crosstalk times the flat block with it in every mode and
corner (Crosstalk below). The top's repair does not cure nets against the
glitches that neighbours put on them. With those cures, a trial before release
1.0 added about 16,600 buffers to the top for no gain in routability
(runs/top-05-repair-cures.rst). The figures below are those of make checks
(report-over-lanes) on the routed top of release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Nets
     - Into the lanes
     - More than 1 um over a lane
     - Length over the lanes (um)
   * - Repair buffers on the upper row's long nets
     - 0
     - 46
     - 4,421.5
   * - smp_data, the sample stream
     - 512
     - 20
     - 1,923.4
   * - rd_data
     - 512
     - 13
     - 1,250.2
   * - scan_in
     - 32
     - 13
     - 1,250.2
   * - ph_phase
     - 192
     - 2
     - 192.3
   * - ph_skip_index, ph_valid, rd_en and rst_n
     - 88
     - 4
     - 384.7
   * - Every other lane port
     - 1,233
     - 0
     - 0

Every net that runs over a lane serves the upper row (lanes 4 to 7) and
crosses a lane of the lower row from south to north, almost all of it on M7.
The 2,569 nets into the lanes end at the lane pins on M5 and otherwise run in
the band and the channels between the lanes, on M2 to M7.

Blockages and the upper layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs every layer from M1 to M9 over the whole outline. The
chip therefore routes nothing across the block and reaches the signal pins from
the south only. Neither M8 nor M9 is left free for the chip's signals, and the
chip's grid lands on the M9 straps. The straps, read from the routed top of
release 1.8, are those of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Straps
     - Direction, width
     - Positions
   * - M9, VDD
     - North-south, 1.8 um
     - Pairs with centres at x = 2.0 and 8.0 um, repeated every 21.6 um to
       347.6 and 353.6 um (34 straps)
   * - M9, VSS
     - North-south, 1.8 um
     - Pairs with centres at x = 12.8 and 18.8 um, repeated every 21.6 um
       (33 straps, the easternmost at 358.4 um without its partner)
   * - M8
     - East-west, 0.288 um
     - Every 2.7 um, VDD and VSS in turn, across the band and the channel
       between the lane rows. Over each lane a VSS and a VDD strap with
       centres 0.384 um apart repeat every 5.4 um, on the lane's own M6
       straps.

The gaps between M9 straps are 4.2 um within a pair and 3.0 um between pairs.
The M9 straps run from y = 1.071 um to 259.479 um, 9 nm beyond the north edge
of the outline, so the block is not abutted to a neighbour on that side.

Pins
----

The 1,128 signal pins are on the south edge, each 0.6 um deep from the edge.
Inputs are on M5 (0.024 um wide), except the three clocks, which are on M7 like
every output (0.032 um wide). The order follows the neighbours' order, in which
slot k of the stream words belongs to lane k mod 8 (Interface, Samples and
slots). Each input bit of the streams lies beside the output bit of the same
number, and each lane's 64 bits of a stream lie at four places spread over
the edge.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Group
     - x (um)
     - Pins
   * - West end
     - 5.244 to 15.760
     - Scan chains of lanes 0, 1, 4 and 5 and chains 32 and 33,
       sb_rate_sel, test_mode, sb_lock[0], [1], [4] and [5]
   * - Stream, west
     - 17.292 to 172.688
     - s_axis_tdata and m_axis_tdata, bits 0 to 255, about 0.61 um apart
   * - Stream control
     - 174.224 to 175.760
     - s_axis_tvalid, s_axis_tuser, s_axis_tlast, s_axis_tready,
       m_axis_tvalid, m_axis_tuser[0], m_axis_tlast, rst_n
   * - Clocks
     - 178.000 to 181.968
     - clk_a, scan_clk and clk_b, about 2 um apart, above the clock muxes
   * - Beat flags
     - 184.272 to 188.240
     - m_axis_tuser[9:1]
   * - Stream, east
     - 189.776 to 345.180
     - s_axis_tdata and m_axis_tdata, bits 256 to 511
   * - East end
     - 346.768 to 357.756
     - sb_lock[2], [3], [6] and [7], scan_en, sb_rate_ack, scan chains of
       lanes 2, 3, 6 and 7 and chains 34 and 35

suhail_tr.pins lists every pin with its position, layer, direction and group,
and suhail_tr.lef gives its shape. Every stream, sideband and top scan port
has its register next to its pin. In the release 1.8 layout the farthest lies
2.45 um from its pin among the stream inputs, 2.85 um among the stream
outputs, 1.73 um among the sideband ports and 2.29 um among the top's scan
ports (the layout's finish report).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Source and use
   * - clk_a
     - 1.0625 GHz (g1062) or 1.125 GHz (g1125)
     - PLL output 0, rate A (func_a), at the speed grade's frequency
   * - clk_b
     - 750 MHz
     - PLL output 1, rate B (func_b), asynchronous to clk_a
   * - scan_clk
     - 200 MHz
     - Chip test controller, scan test only

clk_a and clk_b meet only at the rate mux, whose output passes the test mux to
become clk_core. Apart from the muxes' own registers and the reset
synchronizers, every register and SRAM of the block runs on clk_core or on a
gated branch of it (Specification, Clocks).

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Clock in
     - Cell
     - Function
   * - clk_a
     - u_rate_mux.u_gate_0.u_cell, ICGx2
     - Side A of the rate mux, test enable tied low
   * - clk_b
     - u_rate_mux.u_gate_1.u_cell, ICGx2
     - Side B of the rate mux, test enable tied low
   * - Both sides
     - u_rate_mux.u_join, OR2x2
     - Rate mux output
   * - Rate mux output
     - u_test_mux.u_gate_0.u_cell, ICGx2
     - Functional side of the test mux, open while test_mode is low
   * - scan_clk
     - u_test_mux.u_gate_1.u_cell, ICGx2
     - Scan side of the test mux, open while test_mode is high
   * - Both sides
     - u_test_mux.u_join, OR2x2
     - clk_core, to the top's tree, the lane gates and each lane's clk_core
       pin
   * - clk_core
     - u_lane_gate0.u_cell to u_lane_gate7.u_cell, ICGx4
     - clk_lane of lane i, enabled by lane_enable[i] OR lane_reset[i], with
       scan_en as test enable

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 36

   * - Mode
     - clk_core
     - test_mode
     - scan_en
     - Setup and hold uncertainty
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
     - Timed as a scan input
     - 40 ps and 8 ps

Insertion delay
~~~~~~~~~~~~~~~

The chip's clock tree balances the block against the arrivals below, counted
from each clock pin of the block, and are the same at both grades. They come
from the clock arrivals of the flat timing of release 1.8, from which make
check-clocks reports both skews and, in the functional modes, the latest
register. The specification allows 600 ps of insertion, 80 ps of skew within
a lane and 100 ps between a lane and the top.

.. list-table::
   :header-rows: 1
   :widths: 11 9 12 16 18 16 18

   * - Mode
     - Corner
     - Tree clock
     - Latest register (ps)
     - Mean at the top's registers (ps)
     - Skew within a lane (ps)
     - Skew lane to top (ps)
   * - func_a
     - SS
     - clk_a
     - 514.5
     - 441.1
     - 15.2
     - 46.8
   * - func_a
     - FF
     - clk_a
     - 300.5
     - 254.0
     - 12.1
     - 23.7
   * - func_b
     - SS
     - clk_b
     - 516.0
     - 442.2
     - 15.2
     - 46.8
   * - func_b
     - FF
     - clk_b
     - 301.1
     - 254.4
     - 12.1
     - 23.7
   * - shift
     - SS
     - scan_clk
     - 445.9
     - 377.8
     - 15.2
     - 46.8
   * - shift
     - FF
     - scan_clk
     - 261.5
     - 217.8
     - 12.1
     - 23.7

In func_a, clk_b reaches only the five registers of the rate mux's side B,
at most 28.4 ps after its pin at SS, and in func_b clk_a reaches side A's
alike, at most 27.2 ps. In shift, clk_a and clk_b each reach only ten
registers, those of the rate mux and of the test mux's functional side, the
latest 459.4 ps after the pin at SS and 265.0 ps at FF, which make
check-clocks reports as that mode's insertion.

Each of the block's timing models gives each clock pin a min_clock_tree_path
and a max_clock_tree_path. These span from the rate mux's own registers, next to
the pin, to the latest register of the tree, so the tree builder is given the
mean arrival above as the pin's insertion instead.

Inside each lane, the registers see the clock after the mean arrivals below,
counted from the lane's own clock pins (the lane's routed parasitics with
its func_a constraints, the same in every mode). They were measured on the
lane of release 1.3 and not again for release 1.8, which keeps that lane.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Lane pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_lane
     - 142.0
     - 105.4
     - 85.1
   * - clk_core
     - 139.6
     - 102.9
     - 81.5

Port timing
-----------

The port budgets count from the mean clock arrival at the top's registers,
not from the clock pins. At each corner, sign-off takes each register's
arrival midway between its early and late arrival and averages over the
registers of the port's clock. Every input and output delay then refers to the
clock pin of the register that lies nearest that mean, and the hand-off
constraints name that register. The table under Insertion delay gives the
mean.

A neighbour meets these budgets when its registers on the port paths are
clocked at that mean arrival, from the PLL output that clk_core carries (clk_a
in func_a, clk_b in func_b, scan_clk in shift). In func_a at SS the mean
lies 441.1 ps after the edge at the block's clk_a pin, at both grades. Where a
neighbour's registers are clocked later than the mean, the difference comes
out of the setup budget of the paths into the block and out of the hold
margin of the paths out of it. Where they are clocked earlier, it comes out of
the other two checks.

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

An input changes at the pin no sooner than 30 ps and no later than the
maximum input delay after the reference edge. The output delay is what the
neighbour needs after the pin before its next edge, and every output holds its
value until at least 20 ps after the reference edge. In the functional modes
the budgets apply to the stream ports, the sideband outputs (sb_rate_ack,
sb_lock) and the scan ports. In shift they apply to the same ports and to
scan_en, against scan_clk, and 2.0 ns is 40% of the 5 ns period. Sign-off
drives each input with a BUFx4_ASAP7_75t_L and loads each output with 5 fF.

The budgets are the same in ps at both speed grades, so at g1125 the block's
own share of each port path is 52.3 ps shorter. Timed flat in func_a, the
block's port paths keep 151.5 ps of setup at g1062 and 99.2 ps at g1125 at
SS, and 63.2 ps of hold at SS and 19.5 ps at FF at both grades (make
check-flat, at top ports). In the functional modes scan_in is not timed
(Specification, Budgets), and scan_out keeps its budget.

rst_n and sb_rate_sel are asynchronous and end on synchronizers, so they need
no timing from the chip. test_mode is static.

Rate switch
-----------

sb_rate_sel requests the rate and may change at any time, except from the
release of rst_n until s_axis_tready has risen (Resets below). The block
answers on sb_rate_ack, and the stream neighbours change their clock between
the two (Interface, Rate change).

1. The block takes sb_rate_sel through a two-register synchronizer, and
   s_axis_tready falls at the third clk_core edge after its change, or at the
   fourth. The beat taken at that edge is the last one on the old clock.
2. The output drains on the old clock. The rate mux's select moves exactly 16
   clk_core edges after the fall of s_axis_tready, when every output beat and
   reply already due has left. m_axis_tvalid is low from the end of the drain
   until s_axis_tready rises again.
3. The rate mux closes the old clock and opens the new one, each on its own
   clock, and clk_core stops low meanwhile without a short phase.
4. sb_rate_ack changes no later than the fourth clk_core cycle on the new
   clock, at most 27 cycles after the change of sb_rate_sel. Every enabled
   lane restarts, and every LANE_SLIPS_i starts again from 0, so each SKEW_i
   must give its lane's whole skew at the new rate (Interface, Top
   registers).
5. s_axis_tready rises 32 cycles after the change of sb_rate_ack.

Both neighbours run on the old PLL output until sb_rate_ack changes, and on
the new one when s_axis_tready rises. Between the two, neither stream moves
and the block ignores its stream inputs, so a neighbour may change its clock
at any point and its outputs may glitch. A neighbour can take sb_rate_ack
through a synchronizer of its own, which leaves most of the 32 cycles for the
change. clk_a and clk_b must both run from the request until sb_rate_ack has
changed. A source that waits on s_axis_tready loses no beat across a switch,
and the receiver must take every beat, since there is no m_axis_tready.

Every enabled lane is back in lock within 4,000 cycles of the last change of
sb_rate_sel. A request withdrawn during its switch is answered by a second
switch, and the 4,000 cycles then count from the withdrawal.

Resets
------

rst_n is asserted low and may come from any domain. It enters the block only
through five two-register synchronizers, which assert at once and release on
their own clock.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Synchronizer
     - Clock
     - Logic that it releases
   * - u_reset_sync_a
     - clk_a
     - Rate mux, side A
   * - u_reset_sync_b
     - clk_b
     - Rate mux, side B
   * - u_reset_sync_rate
     - Rate mux output
     - Test mux, functional side
   * - u_reset_sync_scan
     - scan_clk
     - Test mux, scan side
   * - u_reset_sync_core
     - clk_core
     - The top, and through their rst_n every lane

While rst_n is low both sides of the rate mux are closed, so clk_core stops
and the ports hold their reset values with no clock. rst_n therefore needs no
clock and no width beyond the cells' own. The chip releases it in this order:

1. The clock that sb_rate_sel selects runs, and sb_rate_sel stays put until
   s_axis_tready has risen, because the rate mux follows sb_rate_sel itself
   until the fourth clk_core edge after the core reset ends.
2. rst_n rises. The side of the rate mux that sb_rate_sel selects opens on its
   own clock, and clk_core starts.
3. The core synchronizer releases on clk_core, the lanes take their
   synchronous reset in the first few cycles, and s_axis_tready rises once
   they are out of it.

A release with sb_rate_sel high starts clk_core on clk_b. sb_rate_ack then
rises from 0, which counts as a rate change, and s_axis_tready rises 32 cycles
after it. A domain whose clock does not run stays in reset until it does, and
a switch to rate B waits for clk_b's release. With test_mode high every
synchronizer is held released and rst_n has no effect (Interface, Resets).

Test mode and scan
------------------

test_mode is static for a whole test session. When it rises, the test mux
moves clk_core from the rate mux to scan_clk without a glitch and every reset
is held released. After every change of test_mode the tester gives four
scan_clk cycles before anything else, so scan_en stays low for four cycles
after test_mode rises. scan_clk must rest low when test_mode falls, because
the scan side of the test mux is then cleared at once. The state left by a
scan test has no meaning, so rst_n is applied before functional operation
resumes.

scan_en high shifts every chain and opens every lane and register-bank clock
gate. With scan_en low and test_mode high, a scan_clk edge is a capture cycle.
scan_en is timed in shift as a scan input against scan_clk, within 40% of the
shift period (2.0 ns) and no sooner than 30 ps after the reference edge, like
scan_in.

The block has 36 chains. Each lane has four (scan_in[4i+3:4i] and
scan_out[4i+3:4i] for lane i), which pass through the top with only buffers
and none of its flops. The top has four of its own, 32 to 35. The scan flops
(SDFH) have an inverted output only, so every flop inverts the bit passing
through it, and a chain with an odd number of flops delivers the complement of
what was shifted in. Release 1.8 has the chains below, traced through the
routed netlists of both levels. The top's registers, those of LOCK_LOST
among them, are stitched by location like any other.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Chains
     - Partition
     - Flops
     - At scan_out
   * - 4i (0, 4, 8 ... 28)
     - Lane i
     - 957
     - Complement
   * - 4i+1 to 4i+3
     - Lane i
     - 958
     - As shifted in
   * - 32 to 34
     - Top
     - 1,688
     - As shifted in
   * - 35
     - Top
     - 1,689
     - Complement

A full load therefore takes 1,689 scan_clk cycles. The netlist gives each
chain's order. Not scanned are 31 of the top's 6,784 flops and the contents
of the SRAMs. Those flops are the registers of both clock muxes and of the
rate control, the reset synchronizers, and the synchronizers of sb_rate_sel
and sb_rate_ack, which would stop clk_core or release a reset if shifted.
Every flop of the lane is on a chain.

Power
-----

The block has one supply (VDD) and one ground (VSS), and its M9 straps are
their pins. The M8 straps join the M9 straps to the M5 straps of the band
and the channels and, over the lanes, to the lanes' M6 straps.

The static drop was measured with the chip's bumps on the M9 straps, 43.2 um
apart for each rail in both directions. Each bump lands on both straps of its
rail's pair over 12 um of their length.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Rail
     - First bump centre (um)
     - Columns
     - Rows
     - Bumps
   * - VDD
     - 5.0, 10.8
     - 9
     - 6
     - 54
   * - VSS
     - 37.4, 32.4
     - 8
     - 6
     - 48

A chip whose bumps lie farther apart, or off these straps, gives more drop
than sign-off measured. The drop on the chip's grid and bumps up to the M9
straps is outside the block's budget.

The specification's 3% per rail is shared between the levels, because their
drops add. The top has 2.0%, down to the lanes' supply pins, and each lane
1.0% inside it. Sign-off measures the drop on the func_a workload's power, with
each SRAM at 3 mW. The figures below are those of release 1.8's sign-off
runs and make check-ir.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Static drop
     - Limit
     - g1062, VDD / VSS
     - g1125, VDD / VSS
   * - Lane, from its M6 supply pins
     - 1.0%
     - 0.381% / 0.368%
     - 0.405% / 0.390%
   * - Top, from the bumps to its cells and the lanes' pins
     - 2.0%
     - 1.626% / 1.644%
     - 1.713% / 1.731%
   * - Both levels (make check-ir)
     - 3%
     - 2.008% / 2.012%
     - 2.117% / 2.121%

The drop follows the workload's power, which grows with clk_a:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power, func_a workload (release 1.8)
     - g1062
     - g1125
   * - One lane
     - 25.5 mW
     - 26.8 mW
   * - The block, with its eight lanes
     - 227.7 mW
     - 239.9 mW

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff/ from the routed
layouts of both levels. Nothing there is committed. The top's layout comes
from build/suhail_tr unless HANDOFF_TOP names another folder.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - View
   * - suhail_tr.gds
     - Layout of the whole block, with the eight lanes merged in
   * - tr_lane.gds
     - Layout of the lane, as merged into the block
   * - suhail_tr.lef
     - Abstract of the block, with its outline, signal pins, supply pins on
       M9 and obstructions on M1 to M9
   * - tr_lane.lef
     - Abstract of the lane, as the top was placed and routed against it
   * - suhail_tr_func_a_ss.lib, suhail_tr_func_a_tt.lib,
       suhail_tr_func_a_ff.lib
     - Timing model of the block in func_a, at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), for both speed grades
   * - suhail_tr_func_b_ss.lib, suhail_tr_func_b_tt.lib,
       suhail_tr_func_b_ff.lib
     - Timing model of the block in func_b at the same corners
   * - suhail_tr_shift_ss.lib, suhail_tr_shift_tt.lib,
       suhail_tr_shift_ff.lib
     - Timing model of the block in shift at the same corners
   * - tr_lane_ss.lib, tr_lane_tt.lib, tr_lane_ff.lib
     - Timing model of the lane at the same corners, as the top's sign-off
       reads it
   * - suhail_tr.v
     - Routed, scan-stitched netlist of the block, with the tr_lane module
   * - tr_lane.v
     - Routed, scan-stitched netlist of the lane alone
   * - suhail_tr_ss.spef, suhail_tr_tt.spef, suhail_tr_ff.spef
     - Parasitics of the top level, with the lanes as instances
   * - tr_lane_ss.spef, tr_lane_tt.spef, tr_lane_ff.spef
     - Parasitics of one lane, for each of the eight instances
   * - suhail_tr_func_a.sdc, suhail_tr_func_b.sdc, suhail_tr_shift.sdc
     - Constraints of each mode as the routed block reads them, with every
       value a plain number and each port delay referred to its reference
       register, at speed grade g1062
   * - suhail_tr_func_a_g1125.sdc
     - The same for func_a at speed grade g1125, with clk_a at 888.889 ps
   * - suhail_tr.pins
     - Pin order along the south edge, from west to east
   * - MANIFEST.txt
     - Every file with its view, the run that it comes from (named by the
       last commit of its sources) and its SHA-256, and the sign-off verdict
       of each level

The kit's extraction rules have one corner, so the three SPEF files of a
level carry the same parasitics. Times in the constraints and models are in
ps and capacitances in fF.

The kit gives the SRAM (fakeregfile_128x64) an abstract and a typical Liberty
view but no layout. The memory is therefore an empty cell of that name in
tr_lane.gds and in each of the eight lanes of suhail_tr.gds, which must be
replaced by the memory's layout, and DRC and LVS see it as a black box.

Timing models
~~~~~~~~~~~~~

Each timing model is written from the routed top in a layout session of its
own corner and mode, with that mode's constraints and without input drivers.
A session that holds several corners gives the fast model the slow corner's
delays. In each model the arcs of the stream, sideband and scan ports are
related to the mode's own clock (clk_a in func_a, clk_b in func_b, scan_clk in
shift), and the other two clocks appear only through the rate mux's registers
and their clock-tree paths. In func_a and func_b scan_in has no arcs, since
those modes take it off timing. The shift model also gives scan_en its setup
and hold arcs. A chip's timing set takes the model of the mode and corner
that it times, with its own clocks and port constraints.

func_a has one model per corner for both speed grades. Its arcs are delays
and constraints counted from the clk_a pin, and a grade changes only clk_a's
period, which the chip's constraints give. The models are written with
g1062's constraints. On the layout of release 1.3, an SS model written with
g1125's instead gave the same hold figures in the context below and setup
figures within 1.5 ps, which comes from where the writer samples its tables.
This was not measured again for release 1.8.

``make handoff-check`` times each model at SS and FF in a context of one
instance, with the mode's clocks, input drivers, loads and port budgets, and
compares it with the flat block of make check-flat in the same mode, func_a at
each grade. Both count the budgets from the register that the flat run refers
them to, and the flat figures here leave out the credit for the clock path
that this register shares with the port registers, which a context around a
model cannot give. The model must time the same inputs and outputs as the
flat block, and each of its four figures may lie at most 15 ps above the flat
one and at most 10% of the mode's clock period below it. Release 1.8's views,
written by make handoff and read by make handoff-check, give (model / flat,
in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 10 19 19 19 17

   * - Mode
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func_a, g1062
     - SS
     - 150.3 / 176.7
     - 56.1 / 63.2
     - 96.9 / 129.7
     - 91.0 / 101.1
   * - func_a, g1062
     - FF
     - 299.0 / 315.3
     - 64.1 / 67.1
     - 303.8 / 333.4
     - 13.1 / 8.2
   * - func_a, g1125
     - SS
     - 98.1 / 124.4
     - 56.1 / 63.2
     - 44.7 / 77.4
     - 91.0 / 101.1
   * - func_a, g1125
     - FF
     - 246.7 / 263.0
     - 64.1 / 67.1
     - 251.5 / 281.1
     - 13.1 / 8.2
   * - func_b
     - SS
     - 356.0 / 381.2
     - 55.5 / 62.6
     - 319.2 / 349.2
     - 90.4 / 100.5
   * - func_b
     - FF
     - 504.1 / 520.0
     - 63.7 / 66.8
     - 523.8 / 553.2
     - 12.7 / 7.8
   * - shift
     - SS
     - 630.8 / 925.3
     - 65.7 / 73.3
     - 2,531.5 / 2,587.5
     - 99.8 / 111.2
   * - shift
     - FF
     - 1,788.7 / 1,928.1
     - 59.6 / 70.8
     - 2,726.3 / 2,758.9
     - 19.9 / 15.3

Every model times the 515 stream inputs and 570 outputs of the functional
modes, and in shift also the 36 scan inputs and scan_en, as the flat block
does. Setup and input hold through the models are pessimistic, by up to
32.8 ps in the functional modes and by 294.5 ps in shift. Output hold is
pessimistic at SS, by 10.1 to 11.4 ps. At FF the shortest clock-to-output arcs
are longer than the netlist's shortest paths, and the models give the outputs
4.9 ps more hold than the flat block in func_a and func_b and 4.6 ps more in
shift. A chip that times hold at the block's outputs through a model
must keep 5 ps of hold margin there, or time that interface with
suhail_tr.v and both levels' parasitics. The TT models are read for their
pins and arcs but not timed, because the flat check has no TT run.

Timing across both levels reads suhail_tr.v with both levels' parasitics and
the mode's constraints, and without the lane's Liberty, since some timers
link a Liberty cell in place of a module of the same name.

Slew and capacitance
--------------------

Both levels are repaired with no slew or capacitance margin. Sign-off's
timing runs give the worst pins in func_a (the other modes and both grades
are the same), each the pin nearest its Liberty limit:

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - Level
     - Corner
     - Worst slew (limit)
     - Worst capacitance (limit)
   * - tr_lane
     - SS
     - 203.1 ps (320 ps)
     - 11.79 fF (23.04 fF)
   * - tr_lane
     - FF
     - 8.4 ps at an SRAM output (227 ps)
     - 13.72 fF (23.04 fF)
   * - suhail_tr
     - SS
     - 270.1 ps (320 ps)
     - 5.13 fF (23.04 fF)
   * - suhail_tr
     - FF
     - 249.2 ps (320 ps)
     - 6.07 fF (23.04 fF)

Crosstalk
---------

Sign-off times both levels without the delay that switching neighbours add.
make check-crosstalk times the flat block of make check-flat a second time
with that delay, counted on the coupling capacitance of both levels' SPEF
files, where the neighbours' timing windows meet. Release 1.8 gives, at each
grade (hold is the same at both):

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 22 17 17

   * - Mode
     - Corner
     - Setup at g1062, quiet / coupled (ps)
     - Setup at g1125, quiet / coupled (ps)
     - Hold, quiet (ps)
     - Hold, coupled (ps)
   * - func_a
     - SS
     - 85.5 / 65.9
     - 33.2 / 10.7
     - 27.8
     - 21.1
   * - func_a
     - FF
     - 315.3 / 289.6
     - 263.0 / 236.4
     - 9.3
     - 5.6
   * - func_b
     - SS
     - 371.7 / 305.8
     - 371.7 / 305.8
     - 27.8
     - 21.1
   * - func_b
     - FF
     - 520.0 / 506.4
     - 520.0 / 506.4
     - 9.3
     - 5.6
   * - shift
     - SS
     - 551.4 / 361.6
     - 499.2 / 309.3
     - 27.8
     - 18.0
   * - shift
     - FF
     - 764.6 / 672.5
     - 712.3 / 620.2
     - 9.3
     - 4.2

At g1125 the worst coupled path runs inside lane 4's Farrow interpolator
(u_farrow_yi_odd.sums[2][6] to u_farrow_yi_odd.rest[0][2][15]), and the next
four that the check lists are the same path in lanes 0, 7, 6 and 5, with at
most 11.1 ps.

Each level is extracted alone, the top against the lane's abstract, so the
coupling between the top's wires over a lane (mostly M7) and the lane's own
wires below is in neither SPEF file and is not counted. The analysis finds
delay only, not the glitches that neighbours put on quiet nets.

Estimates
---------

Some figures rest on views that are not exact:

* The SRAM has a typical Liberty view only. Its timing at SS and FF is that
  view with a 10% derate, so every path through a memory, and the memory's
  share of each timing model, is an estimate. These paths are registered on
  both sides inside the lane and do not reach the block's ports.
* Each SRAM's power is the 3 mW of the requirements, in place of the kit
  view's placeholder internal power, so the block's power and static drop
  rest on that number.
* The top is placed, routed and signed off against the lane's abstract and
  Liberty. Flat timing of both levels confirms its timing across the lane
  boundary and gives the clock figures above.
