Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
against the requirements and the plan. Each finding below comes with the case
that fails, and each was then fixed in the plan. Bench runs are named by their
test argument (test=NAME). The other entries are the project's own scripts and
the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a common frequency of +0.01 sample per cycle, the phase's
       integer step reached 3 only because mu wrapped, and the lane wrote
       index 99 then 101 though no symbol was lost. The basepoint left the
       12-sample window after two or three such carries.
     - serious
     - A slip is a whole symbol. A repeat holds the phase for one sample
       (no symbol, index holds) and a skip advances it by one symbol (index
       +2). The carry of mu only moves the basepoint inside a 16-sample
       window, and the top commands every slip from the loop's states with
       hysteresis.
     - test=ppm_pos and test=ppm_neg, long enough for several slips of each
       kind, checked against the model
   * - R2
     - The common read index advanced at most once a cycle while a skip
       moved a lane's index by 2. At skews of plus and minus 60 the third net
       skip overwrote unread data without a flag, and after one skip a
       configuration reply found no output gap.
     - serious
     - The top computes the read index from its own count of sample beats
       and the slips it commands. It holds for a common repeat and steps by
       2 over a common skip (tuser bit 1). Every configuration beat leaves
       its own output gap, and lane slips move only that lane's read offset.
     - test=ppm_neg for many common skips, test=skew and test=random for
       skews up to plus and minus 60, and test=config, checking every output
       word and reply, with the reply queue depth asserted
   * - R3
     - With skew +60 on lane 0 and -60 on lane 1, lane 1 wrote the slot of
       R-60 at the edge where the memory sampled that read address. A skew of
       61 failed every time.
     - serious
     - The specification derives the ring budget (skew spread 120, the fixed
       write-to-read latency and one free slot, within 127). Skews beyond
       plus and minus 60 are refused with status 4, and a wr_index mismatch
       sets OVERFLOW.
     - test=skew, at plus and minus 60 with a lane slip each way and a write
       of 61 that must be refused
   * - R4
     - At power-up tvalid was low, so a lane gated by smp_valid saw no clock
       during its synchronous reset and wr_index stayed unknown. A read of an
       idle lane was never answered, and a lane disabled for 100 cycles came
       back 100 symbols late while reporting lock.
     - serious
     - smp_valid gates only the sample path. Ports, configuration, loop
       updates and reset run every cycle, every gate enable includes the
       reset, and the lane gate's enable resets to 1. After its own reset or
       a disable, a lane is loaded with a restart index, flagged void and
       kept out of the reduction until it has refilled its memory and
       relocked.
     - test=lane_reset, test=core_reset and test=disable, each in mid-traffic
       with an access in the first cycle after it ends, test=config with an
       idle stream, and the four-state simulation after reset
   * - R5
     - Lane 3 skipped at index n, so slot n+1 still held its symbol from 128
       earlier, and the single void flag of the beat could not say which
       lane was void.
     - medium
     - m_axis_tuser bits 9 to 2 flag each lane's void slot, marked by the top
       from the slips it commanded.
     - test=skew, where each lane skip must void exactly one beat of that lane
       and no other, and test=ppm_pos and test=ppm_neg, checking the flags
       against the model
   * - R6
     - The test mux's synchronizer registers sat in a chain, so the first
       shift edge could load a 0 into the scan-side enable and stop clk_core.
       With case analysis on test_mode alone the scan side was not constant
       in functional modes, and scan_clk reached every register.
     - serious
     - The registers of both clock muxes stay out of the chains and their
       gates' test enables are tied low. Case analysis holds the enables of
       all four mux gates in every mode, test_mode low clears the scan side
       at once, and the tester gives 4 scan_clk cycles after entering test.
     - Scan shift simulation through every chain, from functional mode into
       shift and back, test=test_mode, and sign-off's crossing and
       constraint checks in all three modes
   * - R7
     - The clock budget balanced pins, so the top's registers arrived at
       320 ps and the lanes' at 540 ps, 220 ps of skew against 100. The lane's
       small clk_core tree put rclk about 125 ps ahead of wclk, and hold at
       the fast corner would have taken 6,000 to 9,000 buffers.
     - serious
     - Every register and memory clock pin of both levels is budgeted at
       540 ps, within 40 ps, at the slow corner. The top delays the branch to
       its own registers by the lane gate plus the lane's measured insertion,
       and each lane pads its clk_core root to its clk_lane tree.
     - Clock skew and insertion scripts on the routed design in func_a and
       func_b, and flat timing across the hierarchy at the fast corner
   * - R8
     - A general 10 by 8 Kalman gain needed 80 products on 20 multipliers,
       about 21,000 to 30,000 cells for the multipliers alone against 16,000
       for the whole top. The 20 um band would have been 78 to 105% full,
       with about 1,000 nets across its middle against about 960 tracks.
     - serious
     - By the lanes' symmetry the steady-state gain has 11 coefficients, on
       11 multipliers in one two-stage step. The band grows to about 32 um,
       and the upper row's bus is spread in the channel between the rows.
     - Cell counts at the first synthesis, loop stability and relock in the
       model at the implemented delay, test=rate_switch, and global-route
       overflow of the top
   * - R9
     - The kit's memory Liberty gives 1.345 pJ per edge on rclk and wclk,
       about 6.3 mW at 1.0625 GHz, and sign-off adds the locked 3 mW to it.
       Each memory would count about 9.3 mW, and with one M5 strap over it the
       lane's drop would be about 1.5% against 1.0%.
     - serious
     - Sign-off is given a run-time copy of the memory's Liberty without its
       placeholder internal power, so each memory counts exactly 3 mW. A
       macro grid puts at least three M5 straps of each supply across it.
     - Sign-off's power and ir checks at the lane and at the top
   * - R10
     - Products issued in the last multiply cycle by two-stage multipliers
       were ready one cycle later than the loop table showed.
     - minor
     - The table counts every stage. The loop takes 11 cycles of the 14.
     - The testbench's loop-latency assertion, active in every run
       (test=workload among them)

Second review
-------------

A second reading of the plan against the requirements gave the cases below.
Each has a directed test or check on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lane 1 takes a lane skip at symbol 1000 and its read address became
       R + c_1 + s_1. Its index had already absorbed the skip, so from then
       on it delivered symbol R + 1 beside the other lanes' R, and a repeat
       misread it the other way. Nothing was flagged.
     - serious
     - Every lane is read at (R + c_i) mod 128. s_i enters only the expected
       write index and the ring budget.
     - test=skew, where every lane leaves its count by a skip and by a
       repeat at skews of plus and minus 60 and 25 and every word is checked
       at R + c_i afterwards, and the model's deskew ring run
   * - S2
     - A lane disabled while its skew moves by a quarter symbol would be held
       void with sigma_i frozen until it had locked again, and could not lock
       while sigma_i stayed frozen.
     - serious
     - The restart is a fixed span, through the 256th sample beat after its
       start, and does not wait for lock. sigma_i is frozen only during that
       span, so the skew loop closes as soon as it ends.
     - test=disable, where lane 3's delay moves by 0.5 sample while it is
       off and it must be in lock within 1,152 sample beats of the enable
   * - S3
     - With port delays counted from clk_a at the pin, registers clocked
       540 ps after clk_a miss the 375 ps output budget before clock-to-Q,
       and the inputs need some 510 ps of hold delay.
     - none
     - No change. The port budgets count from the mean clock arrival at the
       block's port registers, which the block's Liberty gives, and the
       neighbours balance their clocks to it (Integration notes, Port
       budgets).
     - Sign-off slack and sdc in func_a and func_b at both corners, and
       make check-flat
   * - S4
     - Software reads a register of a disabled lane. The lane's clock is
       stopped, so no reply would come and later replies would be matched
       to the wrong requests.
     - serious
     - The top answers every request to a lane that is disabled or in reset
       with status 6 and sends the lane nothing. A request in flight when a
       CTRL write stops the lane completes first, because the top holds the
       lane's clock and reset until it is answered.
     - test=disable and test=lane_reset, with reads and writes while the
       lane is off or in reset and a read in flight at the CTRL write, and
       every run's count of replies against request beats
   * - S5
     - sb_rate_sel drove the rate mux directly. clk_core stopped while
       s_axis_tready stayed high, so a neighbour still on clk_a completed
       transfers that were never taken, and a frozen m_axis_tvalid repeated
       a beat.
     - serious
     - A rate switch is a handshake. tready falls first, the output drains
       on the old clock for 16 cycles, a clk_core register then moves the
       mux, and tready rises 32 cycles after sb_rate_ack changes, by which
       time the neighbours must be on the new PLL output.
     - test=rate_switch, with the stream neighbours on the PLL output and a
       packet straddling each switch, and make check-rate-switch
   * - S6
     - With unequal skews a common skip made every lane drop the symbol at
       its own write index, while R stepped over another one. A lane with
       c_i different from s_i lost two symbols at each skip.
     - serious
     - The top names one common symbol K = W + 72 at each common skip. Lane
       i takes the skip at its own index K + c_i, loading every phase
       2.0 samples lower until then, and R steps over K. No void is left,
       the ring is safe for c_i - s_i from -62 to 61, and SLIP is limited to
       0xCB0.
     - test=ppm_neg and test=skew, make check-common-skip (eight skews from
       -60 to 60) and make check-skip-loss, and the model's long runs

Release review
--------------

Release 1.0 was read as chip integration reads a hand-off, and its sign-off
was repeated from a clean checkout. The clean rebuild gave every figure of
the record exactly. The other findings below are covered in release 1.1 by
the runs named, and runs/release-1.1.rst records each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - Sign-off's DRC deck and its mutants run on one draw of windows and
       mutants, so windows and mutants outside that draw were never checked.
     - minor
     - Two further draws at each level (--seed 11 and 12), with every new
       survivor either caught by a better test or shown to leave every port
       unchanged. The design and the draw are unchanged.
     - signoff run --only drc,mutants --seed 11 and 12 at both levels, and
       scripts/drc_windows.py for the windows the draws checked together.
       After release 1.1, test=ppm_neg, ppm_pos and skew catch four more
       survivors, and both top draws pass (28 and 26 of 30)
   * - V2
     - make check-flat timed the SRAM's read arc without the lane's 10%
       derate on the SRAM's typical-only view, so the rd_data paths were
       timed flat about 11 ps more optimistically than in the lane's
       sign-off.
     - minor
     - Flat timing takes the lane's two SRAM derate lines from the lane's
       clock constraints and stops if either is missing.
     - make check-flat, which prints the worst SRAM read and write paths of
       every mode and corner
   * - V3
     - Relock was limited to 4,000 cycles from sb_rate_ack, and to 4,027
       from sb_rate_sel (4,086 for a withdrawn request), which loosened the
       requirement by the switch's own span. The shortest clk_core phase was
       held to clk_a's less 1 ps.
     - minor
     - Relock is held to 4,000 cycles from the last change of sb_rate_sel
       everywhere, and the phase to clk_a's own 470.588 ps, compared in
       whole femtoseconds.
     - make check-rate-switch, the bench figure relock_cycles
       (test=rate_switch) and the loop model's relock checks
   * - V4
     - The Detector section gave K_d for QPSK at levels of plus and minus 56
       and called that full scale, while the model's figure holds for a
       largest sample of 127 (symbol level 65.76). The lane's bench left the
       detector's saturation uncovered, and test=ppm_neg took its resume gap
       from the pipeline.
     - minor
     - The specification defines full scale at the port and gives K_d for
       each signal from the model. The lane's bench drives the detector into
       saturation both ways. The dump-to-lane latency is stated once and the
       bench derives its gap from it.
     - The lane's bench, test=config and test=workload, the top's bench,
       test=ppm_neg, and python3 model/loop_model.py --check
   * - V5
     - The README and the integration notes did not say that crosstalk is
       not analysed, that part of sign-off's equivalence rests on random
       cycles, which mode the block's Liberty models, or how much slew and
       capacitance margin remains.
     - minor
     - Each is stated under Known limits and in the integration notes, with
       the nets into and over the lanes by layer, and the worst slew and
       capacitance at each level from sign-off's electrical items.
     - make checks (report-over-lanes) and the release's sign-off runs
   * - V6
     - make ci took 32 minutes on a loaded machine, against an aim of 20.
     - minor
     - CI runs its four parts side by side, with the lane's floorplan check
       after its placement.
     - .ci/run from a clean clone, 13 minutes 33 seconds on 15 cores
       (README, Building and testing)
   * - V7
     - The bench's new test-mode step expected sb_lock to stay low while
       the chains shift, so the routed netlist, whose sb_lock registers lie
       on the chains, failed gate-level test=test_mode from every initial
       state. The RTL and the synthesized netlist have no chains and passed.
     - major
     - The interface description states that outputs carry no meaning from
       the first shift cycle until rst_n has acted, and the bench's lock
       check rests over that span.
     - Sign-off gatesim at the top (final/test=test_mode, seeds 1 to 3 and
       ones) in the release 1.1 run


Review of release 1.1
---------------------

Release 1.1 was read again for what its sign-off leaves out. Release 1.2
covers both findings, and runs/top-09-crosstalk.rst records the first.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W1
     - Timed with switching neighbours counted on the coupling capacitance
       of both levels' SPEF files, the flat block missed setup in func_a at
       SS by 111.8 ps at 997 endpoints, on the Kalman filter's long buffered
       wires in the band. The quiet slack was +23.5 ps.
     - serious
     - Both levels repair with coupled timing from global routing on, and
       the top's repairs from then on take no SLVT cells, which would
       otherwise raise its SLVT share to 29.9%.
     - make check-crosstalk in every mode at SS and FF, make check-vt, and
       the release 1.2 sign-off runs
   * - W2
     - Sign-off's equivalence of the routed netlists with the RTL left 1,021
       of the lane's compare points and 503 of the top's to random cycles,
       and only the lane's placed netlist was proven in full.
     - minor
     - The equivalence checker proves each level's routed netlist against
       its RTL in full, with scan_en at 0, and at the top with the lanes
       compared at their pins.
     - make check-equivalence, and the top's fault output_inverted


Review of speed grade g1125
---------------------------

Closing the design at g1125 and signing it off at both grades brought up
the findings below. runs/grade-01-start.rst to runs/grade-03-classes.rst and
runs/release-1.3.rst record them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The constraints read clk_a's period from constraints/grades.tcl, which
       synthesis's SDC reader could not open, so the first lane built at
       g1125 was synthesized for area with no clock.
     - serious
     - The synthesis script lets the constraints read constraints/, and a
       synthesis step fails when a constraint could not run.
     - Every synthesis of both levels (seen to fail with GRADE naming no
       grade), and the flat and sign-off timing at g1125
   * - G2
     - The release 1.2 layouts missed g1125 in the lane's Farrow
       interpolators by 11.0 ps in sign-off and 40.1 ps flat with
       switching neighbours.
     - serious
     - Both levels are synthesized and laid out at g1125, the fastest
       grade, and signed off at both.
     - make signoff at both grades, make check-flat and check-crosstalk at
       both grades
   * - G3
     - At g1125 the lane's repairs on global routes raised its SLVT share to
       27.1%, against 25%.
     - major
     - The lane's repairs from global routing on use LVT and RVT cells
       only, as the top's do.
     - make check-vt, and the lane's fault all_slvt_lane
   * - G4
     - A lane scan chain ended on a clk_core register, which made a crossing
       at scan_out, timed against clk_lane.
     - major
     - Chains start and end on clk_lane registers.
     - Sign-off crossings at the lane
   * - G5
     - The kit's scan flops carry no condition on the SI arc, so scan_in was
       timed in the functional modes and set the flat block's coupled
       slack (-69.8 ps) on paths that carry no function there.
     - major
     - Both levels' functional modes take scan_in off timing, and a
       crossing entry names scan_in into the lanes at the top.
     - make check-equivalence (scan_en at 0, which proves that no register
       depends on scan_in), and shift timing of every scan port
   * - G6
     - The top's Kalman filter keeps little margin at g1125 once switching
       neighbours are counted.
     - minor
     - The top is synthesized with 32 ps more setup uncertainty on clk_a
       than the layout uses.
     - make check-crosstalk at g1125; the margin stays thin (Known limits
       in the README)
   * - G7
     - make handoff-check refused the written constraints, where the scan_in
       false path continues straight after the command's name, and then
       counted the 36 first scan registers that only scan_in reaches as
       unconstrained endpoints.
     - minor
     - The check reads that continuation, and counts endpoints that only
       false-pathed ports reach apart from unconstrained ones.
     - make handoff-check in the release 1.3 run (seen to fail with one
       output's delays removed)
   * - G8
     - Hold buffers on the top's output paths made the reset input of an
       output's last gate the shorter way back, so the finish report's
       trace ended at the core's reset synchronizer, and the release 1.3
       run gave no distance from the stream and sideband pins to their
       registers.
     - minor
     - The report's trace follows the gate input with the fewest loads, and
       the finish stage stops where a port has no register within 12 cells.
     - The finish stage, run again on the release 1.3 layout (every port
       on its bank register); seen to stop with m_axis_tuser[9] cut from
       its driver

Review of the LOCK_LOST change
------------------------------

The change of release 1.4 was read against the interface's new register and
against the routed release 1.3 top that it is made on. Each case below was
worked through the RTL or run on the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A loss taken as sb_lock falling while CTRL shows the lane enabled
       and out of reset: lane 2, in lock, is disabled by one CTRL write and
       enabled by the next two beats later. Its lock clears two cycles after
       the first write, when CTRL already shows it enabled, and LOCK_LOST[2]
       is set for a lane that never lost lock while it ran.
     - serious
     - The restart logic registers that the lane was in lock, enabled, out
       of reset and in state RUN, and a loss is that register set with the
       lock clear. A stopped lane leaves RUN a cycle before its lock
       clears.
     - test=lock_lost (disable and reset of a locked lane)
   * - L2
     - A write of 1 to LOCK_LOST in the cycle in which a loss sets the same
       bit. If the write wins, the loss is never seen.
     - serious
     - The loss wins and the write's reply shows the bit set, as for
       OVERFLOW.
     - test=lock_lost (writes swept across the cycle of a loss)
   * - L3
     - A rate switch clears every lock. The interface did not say whether
       that is a loss, and firmware polling after a switch could not tell a
       lane that dropped out later.
     - medium
     - A rate change sets the bit of every lane that was in lock, two
       cycles after sb_rate_ack changes. Firmware that commands the switch
       clears LOCK_LOST after it.
     - test=lock_lost (rate switch under traffic)
   * - L4
     - The released bench's test=config writes address 0x06 and expects
       status 5, and its register sweep expects 0x06 to be refused, so the
       released bench fails on release 1.4.
     - minor
     - The patch changes those expectations only, with the reason in the
       patch. The failure of the released bench on the patched RTL is
       recorded.
     - runs/release-1.4.rst
   * - L5
     - Copied whole from the patched synthesis, the cones of the ten
       changed response registers came to 276 gates, replaced 270, and
       missed setup at g1125 by 1,264 ps with the layout's constraints.
     - serious
     - LOCK_LOST's decode and read value are kept as nets through
       synthesis, and the patch joins each old cone at its end with one
       gate: 65 gates, none removed.
     - runs/eco-01-patch.rst, sign-off slack at both grades
   * - L6
     - New gates on the release's nets, such as the inverter behind each
       lane's lock register, slowed release paths: sb_lock's output group
       went from +14.7 to -207.9 ps with the layout's constraints.
     - serious
     - Every release net that feeds new gates does so through a tap buffer
       at its driver, and the repair holds and locks every release cell.
     - runs/eco-01-patch.rst, sign-off slack, make check-flat and make
       check-crosstalk on the ECO's layout
   * - L7
     - The sixteen new registers must be scan flops in a top chain, and a
       chain that gains registers changes length in the integration notes.
     - minor
     - Each enters its nearest peer's chain just ahead of it, on the peer's
       clock net and scan enable.
     - make check-scan on the ECO's layout; chain lengths in the
       integration notes
   * - L8
     - The block's Liberty held func_a's arcs only, so an integrator could
       not time rate B or shift through it.
     - medium
     - The hand-off holds a Liberty view for each mode at each corner, each
       written in a session of its own.
     - make handoff-check, each view against the flat check of its mode
   * - L9
     - A tap buffer still loads its driver once: on sb_lock[3], whose driver
       feeds new logic, the flat block's worst output setup at SS fell by
       6.6 ps (122.5 to 115.9 ps at g1062).
     - minor
     - Accepted: the output keeps 115.9 ps over its budget at g1062 and
       63.6 ps at g1125, and the hand-off models' output arcs moved by
       0.2 ps. The tap stays the smallest load that a release net takes.
     - make handoff-check-eco (flat output setup); runs/release-1.4.rst,
       Hand-off views

From release 1.5 the top is laid out from RTL that holds LOCK_LOST, so L5,
L6, L7 and L9, which concern the patch of the routed netlist, apply to
release 1.4 alone. The runs that cover L1 to L3 and L8 are the same on the
release 1.5 layout (runs/release-1.5.rst).

Release 1.6
-----------

The RTL mends of release 1.6 (the acquisition hold, the rate change that
keeps theta, the void entries, the owed lane reset, membership at the dump,
the gains taken once and the delayed OVERFLOW compare) were reviewed the
same way before layout, against the interface and the changed RTL, by
working cases through it cycle by cycle and in simulation. The first two
rows below were fixed before layout, the third changed the interface, and
the last is older than the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A void entry was retired on its first read. With SKEW_i lowered by 4
       or 5 right after the lane's void beat, the read came back to the
       slot 7 beats later and delivered the previous pass's symbol
       unflagged.
     - medium
     - An entry retires by age alone, four entries a lane.
     - test=ppm_neg, the lowered skew after a lane skip
   * - M2
     - A void entry lived 128 + WRITE_BEATS = 135 symbols, and its last
       read comes at up to 73 - (c_i - s_i) symbols, 135 at c_i - s_i = -62,
       one more with a common skip waiting for the read index.
     - medium
     - 192 symbols, below the 256 after which the index comes round.
     - reasoning alone; no bench run reaches c_i - s_i = -62 with a skip
       waiting
   * - M3
     - A request to a lane in the beat after the write that releases its
       reset is refused with status 6 where that reset still waits for the
       lane's answers, since a request that met the reset would be lost.
     - medium
     - None in the RTL. The interface states the refusal (Resets, Requests
       that meet).
     - test=config checks the reset values after such a reset; the refusal
       itself is argued, not run
   * - M4
     - A lane stopped 1 to 3 cycles after a dump whose update carries its
       lane slip and is held over a rate switch showed LANE_SLIPS_i = +-1
       after the switch, until it was enabled again.
     - minor
     - Slips count again only from the lane's index load after a rate
       change.
     - test=rate_switch reads every LANE_SLIPS_i as 0 after each switch;
       the corner itself is argued
   * - M5
     - Two common skips two updates apart: the second is applied before the
       read index has stepped over the first dropped symbol, so a lane at
       c_i - s_i = -62 that has passed the second target is read at a
       distance of 128 for about 7 beats, from slots it has rewritten.
     - minor
     - None. The ring's budget (Specification, Deskew ring) counts one
       waiting skip. Listed under Known limits in the README.
     - reasoning alone

Release 1.7
-----------

The probe that opens the acquisition hold in release 1.7 was reviewed the
same way, against the interface and the changed RTL, after the first layout
of the change and before its sign-off with the release bars. Cases were
worked through the RTL cycle by cycle, in the loop model and in simulation.
N1 and N2 changed the interface and the model, N3 is a comment, and N4 came
from the testbench work on the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Lanes spread to within a few hundredths of 0.5 sample of their
       common timing. The probe's sum is then small against the detector's
       noise, and a false step put a theta that already lay on the common
       timing onto the unstable point: 3 of 20 core resets apart with the
       lanes at plus and minus 0.49 sample about 0, and 5 of 20 at plus and
       minus 0.45 about 0.35. Release 1.6's RTL aligned all of them.
     - major
     - The probe reads the common detector's cosine and sine parts over two
       dumps each and steps theta to the lanes' common timing, to the
       nearest quarter sample (Specification, Update). The interface
       states alignment for lanes within 0.9 sample of each other.
     - the loop model's alignment sweep with lanes at plus and minus 0.45
       sample; test=core_reset and test=rate_switch, each with 32
       acquisitions of lanes 0.45 sample either side of a common timing
       0.35 or 0.65 sample from theta's start
   * - N2
     - The loop model drew the same noise for every offset. The lane model
       gives 0.016 sample at lock and 0.070 at half a sample (QPSK at 56),
       where the probe reads, so the model found none of N1.
     - medium
     - The model adds the detector's pattern noise, measured on the lane
       model at half a sample and scaled by sin(pi x) at offset x.
     - python3 model/loop_model.py --check
   * - N3
     - A comment in the Kalman filter counted the probe's sums from the
       first probe update, where the specification counts updates.
     - minor
     - The comment counts updates.
     - reading
   * - N4
     - test=skew started its lanes 1.4 sample apart. Such lanes are, sample
       for sample, lanes 0.6 sample apart of which some carry the next
       symbol, and the run passed only because theta started on that set's
       unstable point. The probe stepped it, and the bench then read the
       lanes a symbol apart.
     - medium
     - The run starts its lanes 0.4 sample either side of 0 and crosses the
       thresholds with steps of 0.85 sample.
     - test=skew

The probe's timing held in traces with sample beats in every cycle and with
24 idle cycles after each dump and 10% of the beats missing: the third
update's sum was taken wholly at the probe's phase. 16QAM at common timings
of 1.0 and -0.97 sample, plus and minus 200 ppm at plus and minus 1.0
sample, and lane spreads of 0.40 and 0.43 sample all aligned in simulation.
In the model, a rate switch during the probe, two switches 40 cycles apart,
and a switch at the largest SLIP with theta kept up to 1.79 sample aligned
every run. Lanes disabled, reset or joining the reduction during the probe,
CTRL writes during the hold and a core reset during the probe were argued
from the RTL and not simulated. Gains other than the defaults were not
tried.

Release 1.8
-----------

The acquisition of release 1.8 was reviewed the same way, on the RTL of its
first form, which read each part of the common detector from one dump in a
probe of six updates, and on its second, which read each part from two dumps
in a probe of eight within a hold of 10. Cases were run on a copy of the
bench with a monitor on the Kalman filter, which set lanes evenly or unevenly
about a common timing swept over plus and minus 1 sample, with frequency
offsets, idle cycles, 16QAM, other gains and SLIP values. N5 to N7 changed
the RTL, N8 the specification and N9 the model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N5
     - One or two lanes 0.45 sample from the rest, with a frequency offset
       that carries them away from theta. The probe's angle is the
       direction of the lanes' summed detector, 0.43 sample from the
       midpoint for one lane against seven, so the lone lane started its
       skew loop 0.88 to 0.96 sample from theta, and with omega held
       through the hold it was carried past its detector's unstable point:
       804 of 820 core resets at +200 ppm ended with that lane a symbol off
       or on no symbol, and 111 of 328 rate switches at 100 ppm.
       Release 1.7's RTL failed 50 of 328 of the same resets at 0.40
       sample.
     - major
     - omega acquires with theta in the last ten updates of a hold of 18,
       and the skew loops start once theta follows the drift
       (Specification, Update).
     - test=core_reset (32 resets at plus and minus 200 ppm) and
       test=rate_switch (16 switches), with one or two lanes apart; the
       loop model's uneven set, its power-up runs at plus and minus 200 ppm
   * - N6
     - Lanes evenly at plus and minus 0.45 sample with plus or minus 200
       ppm: 20 of 3,075 core resets apart with one dump for each part, 6
       of 4,100 with two.
     - medium
     - Each part is read from two dumps, and omega acquires in the hold's
       last ten updates (N5).
     - the loop model's power-up runs at plus and minus 200 ppm
   * - N7
     - Lanes that join the reduction during the probe. The cosine part then
       comes from fewer lanes than the sine part, theta stepped a whole
       sample, and the lanes ended a symbol apart in 8 of 8 resets with
       lanes 4 to 7 joining between the two readings. Release 1.7's RTL
       failed the same case.
     - medium
     - A lane that joins or leaves the reduction in the second to eighth
       update of the probe starts the hold again.
     - test=disable, 8 resets with lanes 4 to 7 joining in the 4th to 7th
       update
   * - N8
     - The specification said that theta settles on the lanes' common
       timing, which holds only for lanes spread evenly about it, and its
       alignment sweep still gave the lanes at 0.4 sample.
     - minor
     - The specification gives the probe's target as the direction of the
       summed detector, with its distance from the midpoint, and the sweep
       and its table as run.
     - reading
   * - N9
     - The loop model's power-up runs had no frequency offset, and one run
       in three split the lanes evenly, so it could not see N5 and N6.
     - minor
     - The sweep adds one, two or three lanes apart at each point, and the
       power-up runs have plus or minus 200 ppm.
     - python3 model/loop_model.py --check

On the RTL of release 1.8 the review's monitor counted no acquisition apart
in 168 core resets each with one lane apart at 0 ppm, at +100 ppm and at
+200 ppm (two seeds), two lanes apart at +200 ppm, seven at -200 ppm, 492
resets split evenly at +200 ppm, 126 rate switches with one lane apart at
+200 ppm, and 8 resets with lanes joining in the probe. With one lane 0.47
sample from the rest at +200 ppm, beyond the interface's bound, 11 of 168
ended apart. The review found the probe's arithmetic sound: the model's step
agreed with the RTL's in 10,647 trials, the magnitudes and bounds do not
overflow, the sums are taken wholly at their phase with idle cycles and
missing beats, and theta kept up to 1.79 sample at the largest SLIP steps
and slips inside the phase window. A core reset or a rate switch during the
probe was argued from the RTL and not simulated, and K_OMEGA, K_C and test
mode were not varied.
