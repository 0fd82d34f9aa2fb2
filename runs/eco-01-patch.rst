eco-01: the LOCK_LOST patch on the routed top of release 1.3
============================================================

Release 1.4 adds LOCK_LOST to the top as a functional ECO. The stages of
flow/suhail_tr_eco start from the routed release 1.3 top (10_finish.odb),
which make rebuilds unchanged: its DEF, netlist, SPEF and database came out
byte for byte equal to those of the release 1.3 run, as did the lane's
database, abstract and timing views. Timing figures below are the layout
tool's own at g1125 with the layout's constraints (constraints/suhail_tr/
flow.sdc) and extracted wires. Under them the release's worst path is the
Kalman filter at -185.6 ps, where sign-off at g1125 gives +36.8 ps, and the
register multiplexer's worst endpoint (u_registers.response_data[3]) is at
-126.7 ps. The patch was judged against those two figures.

Whole cones
-----------

The first patch took each changed register's cone whole from the patched
synthesis, as no tool computes a functional patch. The netlist comparison
found ten changed registers (response_data[7:0], response_status[0] and [2])
and sixteen new ones, and reused 101 nets whose function the routed netlist
already computes. That came to 276 gates and 16 registers added and 270 gates
removed, with 1,373 nets whose pins change. The incremental routes were
clean, but setup missed badly::

  -1264.3  u_parser.request_address[6] -> u_registers.response_data[4]
           (x1 gates of the new cone on wires across the band, 138 to 261 ps each)

Synthesis had rebuilt the whole register multiplexer in a new shape, so
little of it matched the routed netlist, and the new gates loaded the
release's address decode. The layout tool's routed repair changed nothing
and padded hold with 497 buffers. A plain setup repair of the new cells
reached -757.4 ps, and unchanged endpoints such as response_data[9] had
fallen to -586 ps through the loaded decode nets.

Joining the old cones
---------------------

The new function of each changed register is its old one with LOCK_LOST's
read value ORed in, and for the status bits with the address 0x06 taken out.
The patched RTL therefore keeps LOCK_LOST's decode and read value as named
nets through synthesis (the keep attribute on lock_lost_selected and
lock_lost_view), and the netlist comparison first looks for one net of the
patched netlist that completes the old function by OR, AND or AND with an
inverted input. Every changed register found one. The old cones stay in
place, no gate is removed, and each register gets one OR2 (one INV and AND2
for the status bits) in front of its D pin.

With the new register's write enable taken through the status decode, the
patch was 85 gates, and the status decode's comparisons of SKEW and SLIP
limits led to -607.3 ps at u_registers.lock_lost[6]. LOCK_LOST's write
enable now reads its own address decode, since the address 0x06 has status 0
whatever the data, and the patch came to 65 gates and 16 registers with 177
nets whose pins change. The ECO's targets were set from that patch before its
first layout: cells_added at most 162, nets_rerouted at most 354.

Taps
----

The remaining misses came from new wires on the release's nets. The lane
lock registers feed both the multiplexer and the new loss detection, which
sits with the LOCK_LOST registers, and the new load on one inverter took
u_registers.response_data[3] to -501.7 ps and the sb_lock outputs' path
group from +14.7 to -207.9 ps. Each existing net that feeds new gates now
does so through a BUFx2 placed at its driver (64 taps), which the repair
sizes. The repair holds and locks every cell of the release.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Patch
     - Cells added
     - Removed
     - Worst ECO endpoint
     - Worst
   * - Whole cones, routed
     - 292
     - 270
     - -1264.3
     - -1264.3
   * - Whole cones, new cells repaired
     - 309
     - 270
     - -757.4
     - -757.4
   * - Joined, write enable through the status decode
     - 118
     - 0
     - -607.3
     - -607.3
   * - Joined, taps where two new loads share a net or a register drives it
     - 103
     - 0
     - -501.7
     - -501.7
   * - Joined, a tap on every net, routed
     - 145
     - 0
     - -259.8
     - -259.8
   * - The same, repaired with hold padding (margin 0 ps)
     - 208
     - 0
     - -177.8
     - -185.8
   * - Taps only where the new loads lie 12 um or more away, repaired
     - 122
     - 0
     - -229.6
     - -229.6
   * - A tap on every net, repaired (the ECO as built)
     - 145
     - 0
     - -177.8
     - -185.8

In the last row the worst path is the release's own Kalman path, unchanged,
and the ECO's worst endpoints (response_data[1], [6], [4]) lie 51 ps behind
the multiplexer's release figure. Hold stays at +2.3 ps without padding; the
repair runs with a hold margin of -0.5 ps, because a margin of 0 ps still
pads every narrow hold for coupling and added 63 buffers that no check asks
for. Hold is judged by sign-off and the flat checks. The detailed routes of
every round ended with no violation.
