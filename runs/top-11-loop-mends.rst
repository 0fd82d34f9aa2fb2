top-11: the top laid out from the mended RTL
============================================

Six faults of release 1.5's top RTL were found at its ports. Two delivered
wrong data as valid: lanes of one common symbol settled a whole symbol apart
after an acquisition, and a slot that a skip passed over left unflagged
after a SKEW_i write. The others lost a lane reset set and cleared behind a
read, dropped a lane stopped just after a dump from that dump's update, mixed
an old and a new gain in one update, and set OVERFLOW when a lane passed one
target a few beats before the next common skip. Each cause and its mend is
in the commit that mends it (3d98815). The lane's sources did not change.

Tests
-----

Each fault has a check in the main bench that fails on release 1.5's RTL and
passes on the mended one (tb/runs.txt). Release 1.5's RTL with the new bench::

  ERROR after the acquisition at a common timing of 0.80 sample: lanes a whole symbol apart, lanes 0 1 2 3 carry n, lanes 4 5 6 7 carry n + 1
  ERROR lane 4 showed 0 void beats for its lane skip, with SKEW_4 rewritten with its own value 20 sample beats after the skip, expected 1
  ERROR lane 1 CTRL 00000002 after its reset was set and cleared behind a read of 1 words in flight, expected 00000000
  ERROR THETA 91170 after the update, lane 0 disabled 1 cycles after the dump beat, expected 90726 with its e_i 1774 in E, 91170 without it
  ERROR K_THETA written from 1024 to 2524 4 cycles after the dump beat: THETA 369536 after the update, expected 357536 with the old gain or 365330 with the new one
  ERROR OVERFLOW 04 after 12 common skips, one every second update, with SKEW_2 at 54, expected 0

test=rate_switch no longer waits for every lane's phase to lie within 0.6
sample before a switch. With the committed seed release 1.5 then fails at
its third random switch, where the largest lane phase was 1.319 sample::

  lanes 0 7 carry n, lanes 1 2 3 4 5 6 carry n - 1

Seven of eight seeds hit the fault at a random switch on release 1.5. On the
mended RTL seeds 1 to 9 pass, with relock figures of 1,744 to 1,877 cycles.

Acquisition hold
----------------

The first mend held the skew loops alone for 8 updates. The loop model, which
gained an alignment sweep (Specification, Lane alignment), then failed its
own bound on the frequency estimate: 0.00206 sample per cycle against 0.002,
in one relock draw of 8,000, as omega chased lanes that were still spread over
a symbol. Holding omega too kept it to 0.00131, but 6.5% of switches then saw
sb_lock fall after a rise, against the model's 5%, because lanes that locked
during the hold fell out when the loops started. The hold now covers omega,
every sigma_i and lock counting, for 10 updates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Hold (model)
     - Largest omega
     - sb_lock fell again
     - Worst relock
     - Apart near +-1 (of 234)
   * - sigma_i, 8 updates
     - 0.00206 (fails)
     - 2.9%
     - 2,843
     - 24
   * - sigma_i and omega, 8
     - 0.00131
     - 6.5% (fails)
     - 2,938
     - not run
   * - sigma_i, omega, lock, 8
     - 0.00131
     - 1.0%
     - 2,938
     - 56
   * - sigma_i, omega, lock, 10
     - 0.00110
     - 1.1%
     - 2,889
     - 37
   * - sigma_i, omega, lock, 12
     - 0.00116
     - 1.0%
     - 3,696
     - 20

Ten updates keep the relock of the model's worst draw 1,025 cycles inside the
limit (2,889 + 86 against 4,000). Lanes that still settle a symbol apart lie
at power-up common timings within 1/16 sample of plus or minus 1 sample,
where theta starts near the unstable point of the common detector. A rate
switch keeps theta, and no switch run came out apart.

Review
------

A review of the mended RTL before layout found the void entries retired on
their first read and with no margin on their life, both mended, and two
smaller cases now stated in the interface or the design review (Design
review, Release 1.6).

Layouts
-------

The first layout stopped in the repair stage, at the targeted ECO of release
1.5::

  Error: 9_eco.tcl, 86 ECO: m_axis_tuser[3] is not driven through buffers by a two-input gate with one register input

The repair now ends without it, and the script stays outside the build. The
second layout, of the RTL before the final hold, met sign-off's timing at
both grades (setup +102.3 ps and +50.0 ps, hold +8.3 ps). The third, of the
committed RTL, is the release layout. Synthesis counts 29,364 cells
(27,689 in release 1.5). Its flat block meets every mode and corner with and
without switching neighbours, so it needs no targeted ECO (make
check-crosstalk, g1125)::

  ok   func_a SS coupled setup WNS 11.0 ps (quiet 33.2), hold WNS 21.6 ps (quiet 24.6), TNS 0.0 ps, 0 failing setup ends
  ok   shift FF coupled setup WNS 604.8 ps (quiet 699.6), hold WNS 8.8 ps (quiet 10.6), TNS 0.0 ps, 0 failing setup ends
