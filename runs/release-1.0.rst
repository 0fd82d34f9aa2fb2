release-1.0: both levels signed off at the release bars
========================================================

Release 1.0 was built from a clean checkout of commit 5d4f5e0 with an
empty build folder. ``make signoff SIGNOFF_FLAGS=--release`` laid out both
levels, ran the whole sign-off of each with the release bars, and ran the
project's own checks (make checks) on the same layouts. The sign-off runs read
the same layouts at commit ffda8a3 (the lane's run started at 7b23eea, which
lacks only the top's power row), which differs from the build's commit only in
the hand-off rules and runs/signoff.csv.
``make handoff`` and ``make handoff-check`` then wrote and read the hand-off
views.

Both levels give SIGNOFF PASS with ``--release``, in func_a, func_b and shift
at the slow, typical and fast corners, with every fault caught, the outline
goals met and signoff/pending empty::

  SIGNOFF PASS tr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS suhail_tr: 32 passed; not applicable: frozen, antenna

A first make signoff on the empty build folder laid out both levels (the lane
in 3 minutes, the top in 6), but its sign-off stopped at once, because one run
cannot both apply the release bars and record (SIGNOFF ERROR). After the
figures were recorded as below, make signoff ran again on the same layouts,
which it found up to date, and took 119 minutes on 15 cores: the lane's whole
run 21 minutes (its faults 51 s), and
the top's whole run 98 minutes, of which the DRC windows took 67 and the faults
31, before make checks. The whole outputs, with their notes, are in runs/reports/release-1.0-lane-signoff.txt
and runs/reports/release-1.0-top-signoff.txt.

Recording the figures
---------------------

A release compares its figures with runs/signoff.csv and cannot write it, so
the figures were recorded first from the same layouts, by runs of the size,
placement, routing, power, slack, constraint and exception checks with
``--record``. The lane's bench no longer prints throughput or relock, since
it drives the lane alone, but the record still held the two bench rows of the
top's bench, measured in the lane. The first release run of the lane failed
the record check on them, because a recording run limited to
some checks keeps the rows of the others, so the lane's figures were recorded
again by a whole run, which passed (SIGNOFF PASS without the release bars) and
dropped the two rows. The top's power was recorded once the lane's whole run
had written its report, since the top counts each lane at that report's power;
recorded before it, the top gave 22.7 mW, the top's cells alone.

What changed since lane-06 and top-08
-------------------------------------

The top's repair on global routes calls a hook that turns off the cures
against switching neighbours. The hook never landed, so the top was signed
off in top-08 with the cures on. It is now in tools/hooks, and a stage stops
when a hook that it calls is missing. Without the cures the top's cell area
fell from 7,153 to 5,938 um2.

scan_en is no longer held by case analysis in shift. It is timed at both
levels as a scan input against the shift clock, with the shift port budget
(40% of the period), so the scan-enable network to every scan flop and clock
gate's test pin is timed in shift.

Every port register of the top now stands at its pin. The bank that placed
the stream registers beside their pins also takes the sideband ports, with
both stages of each synchronizer, and follows an output back through one gate,
so that outputs gated with the reset (sb_lock, m_axis_tvalid, s_axis_tready)
keep their data register at the pin. The top chains' first and last scan flops
are moved to their pins before legalizing. The finish stage reports the
farthest register of each port group::

  ports: stream outputs   farthest register 2.85 um from its pin m_axis_tdata[353]
  ports: stream inputs    farthest register 2.80 um from its pin s_axis_tdata[269]
  ports: sideband         farthest register 1.73 um from its pin sb_lock[7]
  ports: top scan chains  farthest register 9.69 um from its pin scan_in[35]

The top is repaired against 25 ps of setup margin. With the registers at
their pins, the inputs at the east end of the bank sat on the tree's latest
leaves, and flat timing found them up to 18 ps short of hold at SS, because
its ports count from a lane register about 20 ps earlier than the top's own
reference. The inputs are now repaired with a minimum delay of 0 ps instead
of 30.

The lane has a bench of its own (tests/lane_tb.sv), which alone catches every
mutant of the lane's draw. The top's bench gained checks for five of the
eight survivors of top-08. The other three (load_value[4] of lane 1, the
idle-cycle load condition of lane 0 and read_done of lane 6) change nothing
that the top's ports can show: the top loads an index only together with a
sample, and the read register takes the same value on every edge. They stay
as survivors within the bars.

Every bad input under tests/faults is now a fault of its level, and sign-off
plants each one in a copy of the project and shows its own check failing.
make check-clocks measures skew in all three modes at SS and FF, and make
check-rate-switch runs 16 seeds of clock phases, each also with the early
capture.

Figures
-------

================================  ==========================  =========================================================
figure                            lane-06, top-08             release 1.0
================================  ==========================  =========================================================
lane func_a SS setup              +32.0 ps                    +32.0 ps
lane hold, FF                     +9.6 ps                     +9.6 ps
lane coverage, own bench          96.7% / 97.4% (top bench)   98.4% / 98.7%
lane mutants at release           25 of 30 (top bench alone)  30 of 30, 20 of 20
lane power (workload)             23.8 mW                     24.7 mW (own bench)
lane static drop                  0.34%                       0.35%
top func_a SS setup               +14.6 ps                    +51.1 ps
top hold, FF                      +10.0 ps                    +9.4 ps
top func_b / shift setup, SS      +282 / +627 ps              +287.9 / +428.4 ps
flat func_a SS setup              +8.4 ps                     +23.5 ps
flat hold, worst                  +7.4 ps                     +7.4 ps
top cell area                     7,153 um2                   5,938 um2
top placed cells                  57,390                      41,756
top utilization                   69.5%                       68.2%
top power with lanes              214.9 mW                    220.6 mW
top static drop                   1.53%                       1.59%
top mutants                       26 of 30, 16 of 20          29 of 30, 18 of 20
top SLVT share                    9.5%                        12.7%
worst port register from its pin  206 um (sb_rate_ack)        9.7 um
lane-to-top skew, SS              47.4 ps (func_a)            49.9 ps
relock, worst                     1,790 cycles (one seed)     2,081 from sb_rate_ack, 2,104 from sb_rate_sel (16 seeds)
faults                            not configured              5 of 5 lane, 10 of 10 top
================================  ==========================  =========================================================

The worst setup paths of the top in func_a at SS, as sign-off reports them,
are all in the Kalman filter's theta path, in the theta product (sum_high to
theta_correction) and the phase update (theta to ph_phase). Each is 29 stages
and about 815 ps long, and no stage takes more than 65 ps (the launching
flop's clock-to-output), so the delay is spread over the multiplier's full
adders and XORs rather than held by one cell or wire. The sigma update, the
worst path of top-08, is no longer among them::

  51.1 ps  u_kalman.sum_high[1] -> u_kalman.theta_correction[28]  (29 stages, 816 ps; SDFHx2 61, XOR2x2 53, BUFx4f 42)
  55.2 ps  u_kalman.theta[0] -> u_kalman.ph_phase[111]  (29 stages, 821 ps; SDFHx2 65, FAx1 40, FAx1 38)
  56.2 ps  u_kalman.sum_high[1] -> u_kalman.theta_correction[27]  (29 stages, 811 ps; SDFHx2 61, BUFx4f 42, FAx1 41)
  57.0 ps  u_kalman.theta[0] -> u_kalman.ph_phase[104]  (29 stages, 819 ps; SDFHx2 65, FAx1 40, FAx1 38)
  57.3 ps  u_kalman.theta[0] -> u_kalman.ph_phase[116]  (29 stages, 819 ps; SDFHx2 65, FAx1 40, FAx1 38)

The top's flat timing is now limited by a path inside a lane (+23.5 ps at
SS), not by the top.

Own checks
----------

make checks ran on the release layouts as the last step of make signoff and
passed. Its result lines::

  SCAN PASS: 4 chains, longest 958
  SCAN PASS: 36 chains, longest 1530
  XPROP PASS
  ok   func_a SS setup WNS 23.5 ps, hold WNS 20.2 ps, 0 nets without parasitics; through lane pins 97.2 / 78.5 ps, at top ports 58.7 / 56.0 ps
  ok   func_a FF setup WNS 278.4 ps, hold WNS 7.4 ps, 0 nets without parasitics; through lane pins 294.2 / 23.2 ps, at top ports 278.4 / 39.4 ps
  ok   func_b SS setup WNS 278.9 ps, hold WNS 20.2 ps, 0 nets without parasitics; through lane pins 310.0 / 78.5 ps, at top ports 278.9 / 55.3 ps
  ok   func_b FF setup WNS 498.6 ps, hold WNS 7.4 ps, 0 nets without parasitics; through lane pins 499.0 / 23.2 ps, at top ports 498.6 / 39.0 ps
  ok   shift SS setup WNS 410.9 ps, hold WNS 20.2 ps, 0 nets without parasitics; through lane pins 924.9 / 78.5 ps, at top ports 410.9 / 66.1 ps
  ok   shift FF setup WNS 771.3 ps, hold WNS 7.4 ps, 0 nets without parasitics; through lane pins 1928.2 / 23.2 ps, at top ports 774.2 / 42.1 ps
  ok   func_a SS: insertion 505.6 ps at u_deskew_read.skip_index[48]/CLK (limit 600), lane skew 13.9 ps in u_lane2 from u_lane2/sample_data[50]/CLK to u_lane2/u_ram.u_mem/rclk (limit 80), lane-to-top skew 49.9 ps at u_lane6/ph_skip_in
  ok   func_a FF: insertion 291.2 ps at u_deskew_read.skip_beat[48]/CLK (limit 600), lane skew 10.6 ps in u_lane3 from u_lane3/u_read.read_address[3]/CLK to u_lane3/u_rail_xq.window[5][1]/CLK (limit 80), lane-to-top skew 17.
  ok   func_b SS: insertion 507.6 ps at u_deskew_read.skip_index[48]/CLK (limit 600), lane skew 13.9 ps in u_lane2 from u_lane2/sample_data[50]/CLK to u_lane2/u_ram.u_mem/rclk (limit 80), lane-to-top skew 49.9 ps at u_lane6/ph_skip_in
  ok   func_b FF: insertion 292.0 ps at u_deskew_read.skip_beat[48]/CLK (limit 600), lane skew 10.6 ps in u_lane3 from u_lane3/u_read.read_address[3]/CLK to u_lane3/u_rail_xq.window[5][1]/CLK (limit 80), lane-to-top skew 17.
  ok   shift SS: insertion 458.2 ps at u_reset_sync_rate.stage_2/CLK (limit 600), lane skew 13.9 ps in u_lane2 from u_lane2/sample_data[50]/CLK to u_lane2/u_ram.u_mem/rclk (limit 80), lane-to-top skew 49.9 ps at u_lane6/ph_skip_index[
  ok   shift FF: insertion 264.8 ps at u_reset_sync_rate.stage_2/CLK (limit 600), lane skew 10.6 ps in u_lane3 from u_lane3/u_read.read_address[3]/CLK to u_lane3/u_rail_xq.window[5][1]/CLK (limit 80), lane-to-top skew 17.9 p
  ok   tr_lane: SLVT 4379 of 27474 cells, 15.9% (limit 25%); LVT 9794, RVT 13301; not counted: 28628 tap, fill and decap, 1 macros
  ok   suhail_tr: SLVT 5310 of 41756 cells, 12.7% (limit 25%); LVT 12951, RVT 23495; not counted: 134006 tap, fill and decap, 8 macros
  ok   VDD: tr_lane 0.355% + suhail_tr 1.579% = 1.934% (limit 3%)
  ok   VSS: tr_lane 0.317% + suhail_tr 1.592% = 1.909% (limit 3%)
  relock_cycles 2081 from the change of sb_rate_ack over 32 runs (to A 2081, to B 1800, withdrawn 1931), limit 4000
  relock from the change of sb_rate_sel 2104 over 32 runs (to A 2104, to B 1823, withdrawn 2006), limits 4027 and 4086 withdrawn
  shortest clk_core phases over 32 runs: high 470.588 ps, low 470.588 ps, limit 469.588 ps
  RATE PASS: 32 runs, 504 switches of the select
  loop_cycles 11 (limit 14; the dump's cycle counts as the first)
  LOOP PASS
  ok   aspect 1.28:1 for 75.17 x 96.12 um (limit 2.0:1)
  ok   utilization 60.9% (4373 of 7185 um2; band 55 to 65%)
  ok   0 instances unplaced
  ok   1 instances of fakeregfile_128x64 (expected 1)
  ok   u_ram.u_mem orientation R0 (expected R0)
  ok   u_ram.u_mem east edge 0.000 um from the die's east edge (expected 0)
  ok   keep-out of 2.16 um around u_ram.u_mem: 0 cells inside
  ok   1 placement blockages (the partial one in front of the SRAM's pins expected)
  ok   0 of 327 signal pins off the south edge
  ok   0 of 327 signal pins off M5
  ok   lane routing layers M2-M6 (M1 to M6 allowed)
  ok   lane clock routing layers M4-M6 (M1 to M6 allowed)
  ok   top routing layers found in the top's flow settings: M2-M7, M4-M7
  ok   top routing layers M2-M7 (M1 to M7 allowed)
  ok   top routing layers M4-M7 (M1 to M7 allowed)
  ok   pin layer M5 within the lane's routing layers
  ok   4 chains; every flop is on a chain but 0 listed ones
  MODEL PASS: 7362 data beats checked, worst 2 LSB from the model and 9 from the symbols

make check-common-skip and make check-skip-loss, which make checks does not
include, ran on the release layouts' commit before make signoff and passed::

  SKIP PASS: 6 common skips, each dropping one common symbol on every lane
  check-skip-loss: PASS 1.00 symbols lost per common skip (worst lane 9 over 9 skips, limit 1)

Hand-off
--------

make handoff wrote the views into build/handoff/ from the signed-off layouts,
and make handoff-check read each of them once as its user would: the GDS and
LEF files by script, each Liberty file parsed, each mode's SDC with the netlist
and SPEF in a new timing session, and the pin order against the LEF. All 30
lines passed (runs/reports/release-1.0-handoff-check.txt), among them::

  ok   suhail_tr.gds: top cell suhail_tr, shapes over 362.988 x 259.493 um against the abstract's 362.988 x 259.470 um (reaching 0.023 um past its edge), 49 layers, 479 cells, 8 tr_lane placed, the SRAM an empty cell since the kit h
  ok   suhail_tr.lef: macro suhail_tr of class block, 362.988 x 259.470 um, 1128 signal pins on M5/M7, VDD/VSS on M1/M2/M8/M9, obstructions on LVTN/LVTP/M1/M2/M3/M4/M5/M6/M7/M8/M9/RVTN/RVTP/SLVTN/SLVTP
  ok   suhail_tr_func_a.sdc at SS: setup +23.48 ps, hold +20.16 ps, 0 unconstrained endpoints (sign-off 0, 1 more timed by a path delay alone); between registers +23.48 / +20.16 ps, flat check +23.5 ps / +20.2 ps
  ok   MANIFEST.txt: 22 files with their SHA-256, all match; runs e4b46f6 f6f38d4; tr_lane PASS on these layouts (23 files hashed by the run, none changed); suhail_tr PASS on these layouts (50 files hashed by the run, none changed)

Not read or not equal: the block's Liberty is written from func_a alone; the
SDC's port delays count from a named reference register, not from plain
numbers, since one number holds at one corner only; the three SPEF files of a
level are the same, since the kit's extraction has one corner; the merged GDS
reaches 0.023 um past the abstract's north edge; and the GDS merge writes
dates, so a rebuilt GDS never matches the hashes byte for byte.

Not checked, or weak
--------------------

* Three mutants of the top's draw survive, within the bars: load_value[4] in
  lane 1's write stage and the idle-cycle load condition in lane 0 change the
  lane only when an index load comes without a sample, which the top never
  sends, and read_done of lane 6 stuck at 1 reloads the read register with the
  value it already holds. The lane's own bench catches the first two kinds at
  the lane.
* The lane's bench leaves the detector's saturation arms uncovered, checks the
  detector's reading at 0 and plus and minus 1/8 sample within 10,000 of the
  specification's figures, and works around a simulator fault in which several outputs built up
  in one class method were lost (a check fails if any rail of its source is
  silent). The Detector section of the specification gives K_d for levels of
  56, where the lane model's full scale puts the largest sample at 65.8.
* The top's bench now resumes the stream 9 idle cycles after each dump in
  test=ppm_neg, a figure taken from the design's pipeline rather than from a
  document, so a change there would stop that run holding each skip for one
  cycle without failing it. make check-skip-loss runs the same case.
* make check-rate-switch does not try two quick changes of sb_rate_sel in the
  first cycles after reset, where the select is sb_rate_sel itself; the
  specification states the caveat.
* SRAM timing and power rest on the kit's typical-only view and are
  estimates, as are power and static drop, from activity without cell delays.
  Flat timing leaves out the lane's 10% SRAM derate.
* The kit has no LVS deck and no antenna rules. The lane's DRC ran on 36 of
  its 80 windows, and the top's on 193 of its 962, with
  92,585 markers in 17 rules that the kit's stock blocks also break left
  unjudged, as sign-off notes.
* The faults run their checks with their own thread counts, and the summed
  drop's fault runs the drop check twice (about 12 minutes each).
* make ci passed on a clean clone of commit c20362e (32 minutes, three
  threads a level, beside the top's sign-off); the commits after it add only
  records and documents.

