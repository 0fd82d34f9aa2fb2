Specification
=============

suhail-tr recovers the symbol timing of the eight subcarriers of a coherent
receiver and realigns them to a common symbol. Every beat of the input stream
carries one symbol of each subcarrier, as two samples per polarization. Each
subcarrier has its own lane partition, which resamples it with Farrow
interpolators at a phase set by the timing loop, measures its timing error with
a Godard detector summed over 64 symbols, and writes the resampled symbols to
its own deskew memory. The top closes one timing loop over all eight lanes with
a steady-state Kalman filter, commands whole-symbol slips, and reads the eight
memories in step, so that every output beat carries the eight subcarriers of
one common symbol.

The block is built in ASAP7 and signed off at SS (0.63 V, 100 C), with TT and
FF as the other corners, at 750 MHz in rate B and at two speed grades of rate
A, 1.0625 GHz and 1.125 GHz, from one layout. Its
ports, stream layout, configuration packets and registers are specified in the
interface. Figures marked (planned) are estimates that the first synthesis and
placement replace with measured ones. The numbers of the timing loop are those
that the loop model prints (``python3 model/loop_model.py --check``), which
also checks them.

Normal operation
----------------

After reset every lane is enabled and restarts. Sample beats arrive in every
cycle, and the top passes each lane its 64-bit share of the beat one pipeline
stage after the pins. Every 64 sample beats the top pulses ted_dump to all
lanes. Each lane answers with its detector sum e_i, and 11 cycles after the
dump every interpolator works at the new phase that the top has computed from
the eight sums. Between updates each lane advances its phase by the loop's
frequency on every sample beat.

When the common phase or a lane's skew moves past one sample plus the
hysteresis, the top commands a slip of one whole symbol. A repeat makes no
symbol for one beat and a skip drops one. The top reads each lane's memory a
fixed distance behind the writes, offset by the lane's configured skew, and
sends the eight symbols out as one beat. A common repeat leaves an empty
output cycle and a common skip drops one common symbol, with m_axis_tuser bit 1
set on the next data beat.

A lane is in lock (sb_lock) once its error has stayed below the lock threshold
for 8 consecutive dumps. After a rate switch every lane restarts and must be
back in lock within 4,000 cycles of the last change of sb_rate_sel, which the
model meets with a margin (Relock).

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 22 22

   * - Level
     - Module
     - Instances
     - Own size (planned)
     - Sign-off configuration
   * - Top
     - suhail_tr
     - 1
     - about 16,000 cells
     - signoff/suhail_tr.toml
   * - Lane partition
     - tr_lane
     - u_lane0 to u_lane7, written out
     - about 25,000 cells and one SRAM
     - signoff/tr_lane.toml

Every level is timed in func_a, func_b and shift. The SRAM is the kit's
fakeregfile_128x64 (128 words of 64 bits, write port on wclk, read port on
rclk, 8.36 x 33.6 um, every signal pin on its west edge on M4, typical Liberty
only), behind the wrapper dsk_ram as u_lane*/u_ram/u_mem. Its simulation model
is the project's own, since the kit's has other ports. The Farrow polynomial
order FARROW_ORDER in suhail_tr_pkg is 3 and may be set from 2 to 4 after the
first synthesis counts cells. The limits stand in signoff/suhail_tr.limits.toml
and signoff/tr_lane.limits.toml.

Lane pipeline
-------------

The lane runs on clk_lane and makes one symbol per sample beat. Only the
sample path is gated by smp_valid: the window, the phase step, the
interpolators, the detector's accumulation and the memory write. Port
registers, configuration registers, the dump and phase-update logic and the
reset run in every cycle, and every clock gate's enable is ORed with the reset.

1. Input register, then a window of the last 16 samples on each of the four
   rails (X I, X Q, Y I, Y Q), shifted by 2 on every sample beat. A cycle
   without a sample pauses the sample path and loses nothing.
2. Phase accumulator. phi (Q4.28, 32 bits) adds the loop frequency on every
   sample beat and loads the loop's new phase when an update is applied
   (ph_phase into phi[31:8], phi[7:0] cleared). mu is phi[27:16] and the
   basepoint is the integer part. The even output is interpolated at window
   position P0 + d and the odd output at P0 + 1 + d, where d is the lane's
   phase and P0 the nominal point.
3. Slips are whole symbols and only the top commands them, with the phase
   update. A repeat makes no symbol on the sample beat that applies it and
   holds the index. A lane skip drops one symbol and advances the index by 2.
   The top has already moved the phase it sends by 2.0 samples. A common skip
   arrives as a scheduled skip (ph_slip 11) with a target index. The lane
   keeps it waiting and loads every phase 2.0 samples lower while it waits.
   The sample beat that would make the symbol of the target index instead
   makes the next one, with the phase raised by 2.0 and the index advanced by
   2, exactly as a lane skip. A repeat on that beat moves the skip to the next
   beat. An index load while a skip waits takes the skip on the loaded beat.
   The lane's reset clears a waiting skip.
4. Farrow interpolators, 4 rails by 2 outputs. Each has FARROW_ORDER+1
   fixed-coefficient branch filters of 6 taps, then Horner's rule in mu with
   one multiply-add per register stage, rounding, and symmetric saturation to
   8 bits.
5. Godard detector. Band-edge filters at plus and minus half the symbol rate
   (complex, 8 taps) on each polarization, the imaginary part of the upper
   output times the conjugate of the lower one, summed over both
   polarizations and over 64 symbols, and registered on ted_dump as
   ted_error. A positive error means that the lane samples late.
6. Deskew write. The lane's index counts transmitted symbols (+1 for each
   symbol made, +2 over a skip, +0 on a repeat), and each symbol is written at
   index mod 128. The slot passed over by a lane skip or a scheduled skip
   keeps old data, and the top marks it void whenever it is read, also after a
   SKEW_i write, until the lane writes that address again.
7. Read side, on clk_core: rd_en and rd_addr registered, memory read, rd_data
   registered.

An update that arrives in a cycle without a sample is held and applied on the
next sample beat, and a newer update replaces a held one.

Top units
---------

Input bank
   One register per s_axis pin within 10 um of the pin, then one pipeline
   stage to each lane's smp_data. Configuration beats go to the parser and
   reach the lanes as cycles without a sample.

Parser and reply merge
   Packets, replies and their status codes are given in the interface. Each
   configuration beat leaves one gap in the output data, a fixed latency later,
   and its reply takes that gap.

Reduction and Kalman filter
   The reduction forms E, the sum of e_i over the lanes that were enabled, out
   of reset and not restarting at the dump, whatever CTRL does to them after
   it. A lane outside the reduction enters with e_i = 0 and its sigma_i is
   frozen. The filter holds the common phase theta, the common frequency omega
   and one skew sigma_i per lane, and updates them once per dump that a lane
   answers, with 11 products on 11 two-stage multipliers. Each gain register
   is read once per update, in the first multiplier stage. It predicts 64
   sample beats ahead and sends theta + sigma_i and omega to each lane. It
   sits in the middle of the south band.

Slip control
   theta and each sigma_i are compared with one sample plus the hysteresis
   after every update. A common repeat and a lane slip go out with the phase
   update, and a common skip goes to every lane as a scheduled skip (below).

Deskew read
   The top keeps the common write index W and the common read index R from its
   own count of sample beats and the common slips it commands, with no wait on
   lane feedback. R holds for a common repeat and steps by 2 over the common
   symbol K of a common skip. Lane i is read at (R + c_i) mod 128, with c_i
   its configured skew, because the lane's index already follows its own
   slips. The eight symbols are assembled in the input's slot order, void
   slots are flagged per lane, and the word is registered in an output bank
   within 10 um of the pins. Each lane's wr_index is compared with its
   expected index, W + s_i, where s_i is its net lane slips (+1 for a skip,
   -1 for a repeat), less 1 while the lane's scheduled skip waits. The unit
   repeats each lane's index compare to know when the lane takes its skip.

Lane restart
   After a lane's own reset or a disable, after the core reset and at a rate
   change, the top loads the lane's index (ix_load) with W + s_i for its next
   symbol, marks its slots void and keeps it out of the reduction until the
   restart span of the interface has passed. Lock counting starts with the
   first dump after it. The load value is the index after the skip, because
   a lane that still has a skip waiting takes it on the loaded beat, and the
   top counts the lane's skip as taken from the load on. A reset or a disable
   ends the wait in the top's model at once.

Rate control
   The switch sequence of the interface: a synchronizer on sb_rate_sel, one
   counter for the drain and the settle time, and the register that drives
   the rate mux's select. It holds s_axis_tready low through the switch.

Clocks and resets
   The rate mux, the test mux, the eight lane clock gates and the reset
   synchronizers (below).

Timing loop
-----------

Both ends of the loop have registered ports. The loop counts from the cycle in
which the lane registers its detector sum.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Where
     - Step
   * - 0
     - lane
     - Detector sum registered on ted_dump, drives ted_error
   * - 1
     - top
     - Input register of the eight ted_error
   * - 2
     - top
     - Sum E in an 8-input adder tree, each e_i passed along
   * - 3
     - top
     - 11 products, first stage, which reads the gains
   * - 4
     - top
     - 11 products, second stage
   * - 5
     - top
     - State update
   * - 6
     - top
     - Slip decisions, theta + sigma_i
   * - 7
     - top
     - Output register to the lanes
   * - 8
     - lane
     - ph_* input register
   * - 9
     - lane
     - Phase accumulator takes the new phase (on the next sample beat if
       this cycle has none)
   * - 10
     - lane
     - mu and basepoint registered at all 8 interpolators

That is 11 cycles of the 14 that the specification allows. Cycles 0 to 1 and 7
to 8 are single wire crossings to the farthest lane and get no pipeline stage.
The new phase reaches the detector sum 10 cycles later (6 interpolator and 4
detector stages at order 3), so the sum of the next dump sees it from cycle 20
of its 64 beats. The loop stays stable for any such delay up to the whole
window.

The dump-to-lane latency is 9 cycles. ted_dump comes with the 64th sample beat
of the dump, and both are in the lane's input registers in cycle 0. The lanes'
ph_* registers take the update in cycle 8, and the phase accumulator takes it
from them in cycle 9. A lane with no sample beat in cycle 9 holds the update
until its next sample beat.

Update
~~~~~~

All arithmetic is two's complement and ``>>>`` is an arithmetic shift. Once
per dump that a lane answers::

    E        = sum of e_i over the reduction                           (27 bits)
    theta   <- theta + (omega >>> 2) - ((k_theta * E) >>> 12)
    omega   <- omega - ((k_omega * E) >>> 12)
    sigma_i <- sigma_i - ((k_sigma_i * e_i) >>> 12) + ((k_c * E) >>> 12)

``omega >>> 2`` is 64 beats of omega in the units of theta. Each product is
kept to 31 bits after the shift (28 bits for the lane products) and the sums
saturate to the 24-bit states. Lane i is sent ph_phase = theta + sigma_i,
saturated to Q4.20, and ph_freq = omega. A dump that no lane answers, because
every lane is disabled or in reset, makes no update, and every state holds.

After the core reset and after a rate change the filter holds every sigma_i
for the first 18 updates in which a lane is in the reduction
(ACQUIRE_UPDATES, a local parameter of the filter), and omega for the first
eight of them, the probe. None of the k_sigma_i and k_c terms is applied in
the hold, so no lane slip is decided, and no k_omega term in the probe. No
lane counts towards lock during the hold, and lock counting starts with the
first update after it. From the 19th such update on the equations apply in
full.

The hold opens with a probe of eight updates, in which theta holds but for
one step. The first three updates send each lane theta + 0.5 sample, a
quarter symbol, so the sums of the third and fourth are taken wholly at that
phase. Together they read the cosine part of the common detector at theta,
C = 2 K_d / pi times the sum of cos(pi (theta - tau_i)) over the lanes in the
reduction. The lanes are then sent theta again, and the sums of the sixth and
seventh updates, taken wholly at theta, read the sine part, S = 2 K_d / pi
times the sum of sin(pi (theta - tau_i)). The angle of the point (C, -S) is
pi times the lanes' common timing less theta, and in the seventh update theta
steps by that distance, rounded to a quarter sample. The filter compares
abs(S) with T1 = abs(C) / 4 + abs(C) / 8 + abs(C) / 32 + abs(C) / 128, which
stands for tan(pi / 8) abs(C), and with T2 = 2 abs(C) + T1, which stands for
tan(3 pi / 8) abs(C). Each shift rounds down.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sums
     - Step of theta
   * - abs(S) <= T1, C >= 0
     - none
   * - abs(S) <= T1, C < 0
     - 1.0 towards 0 (-1.0 from theta >= 0, +1.0 below it)
   * - T1 < abs(S) < T2, C >= 0
     - 0.25
   * - abs(S) >= T2
     - 0.5
   * - T1 < abs(S) < T2, C < 0
     - 0.75

A step of less than a whole sample is upwards where S is negative and
downwards otherwise, and the update's slips then apply to theta as after any
update (Slips). The sums of the fifth and eighth updates are partly taken at
another phase and are not applied. A lane that joins or leaves the reduction
in the second to eighth update of the probe starts the hold again in that
update, so that C and S come from the same lanes. In the last ten updates of
the hold theta and omega acquire by their equations.

The skew loop's gain per dump (0.497) is as large as the common phase's
(0.469). Without the hold each lane would settle on the stable point of its
detector nearest the phase that it starts from. Lanes on either side of an
unstable point of the common detector would then settle a whole symbol apart
with theta and every sigma_i inside plus or minus (1 + h), and no slip would
join them. theta itself can start at such a point, since it starts at 0 after
the core reset and a rate change keeps it whatever the new signal's timing.
There the lanes pull E in opposite directions, E stays near 0, and theta
hardly moves. The probe's step puts theta near the lanes' timings wherever
it starts, and a wrong reading of the sums costs only the reading's error,
not a whole sample. The angle of (C, -S) is the direction of the lanes'
summed detector, which lies between the earliest and the latest lane and
nearer the larger group: with one lane 0.9 sample from seven others it lies
0.43 sample from their midpoint, so the lone lane starts its skew loop about
0.88 sample from theta, near the unstable point of its own detector. Under a
frequency offset theta would lag the lanes' drift by the probe's eight
updates and carry that lane beyond the point. omega therefore acquires with
theta for the last ten updates of the hold, and the skew loops start once
theta follows the drift. Every lane then settles on the symbol nearest
theta. This holds for lanes whose timings lie within 0.9 sample of each
other, that is, within 0.45 sample of the midpoint of the earliest and the
latest (the lanes' common timing). Lanes more than 0.5 sample from it are,
sample for sample, the same signal as lanes closer together of which some
carry the next symbol, so no loop can tell the two apart. For lanes split
evenly at plus and minus a from the common timing both sums shrink by
cos(pi a), to 0.16 of their value for lanes that lie together at a = 0.45,
while the detector's noise grows with the offset from lock (Lane alignment).
The frequency loop holds through the probe, because it would otherwise chase
lanes that are still spread over a symbol, and lock counting holds because a
lane that locked during the hold could fall out of lock when the other loops
start.

Slips
~~~~~

With h the hysteresis, after the update:

* theta > 1 + h gives a common repeat, and theta is reduced by 2.0.
* theta < -(1 + h) gives a common skip, and theta is increased by 2.0.
* Each sigma_i of a lane in the reduction gives a lane slip by the same rule.
* A lane never takes two slips in one update. A lane slip in the direction of
  a common slip of the same update waits for the next update. Opposite slips
  cancel and neither reaches that lane, but both states change by 2.0 and s_i
  changes.
* A lane skip waits while that lane has a scheduled skip waiting. A lane
  repeat acts at once and the lane's target still holds, because the target
  names a transmitted symbol.
* No common slip is decided while any lane's scheduled skip waits or before W
  has reached K.

Common skip
~~~~~~~~~~~

A common skip drops one common symbol K on every lane. At the update that
decides it, the top takes K = W + D, with W the common write index of the
beat that applies the update and D = 72 (SKIP_LEAD in suhail_tr_pkg). Lane i
is sent the target X_i = (K + c_i) mod 256 on ph_skip_index with ph_slip 11.
The lane's index names transmitted symbols, so its index K + c_i holds common
symbol K whatever slips it has taken, and R steps over K. No lane drops any
other symbol, and while the skews stay unchanged R reads no dropped slot, so a
common skip leaves no void. m_axis_tuser bit 1 still marks the step on the
next data beat.

The update is applied on the same sample beat in the top's model and in the
lane, because both count from the first beat at the lane's pins in the cycle
of ph_valid or later, and W does not move between the decision and that beat.
The command therefore costs no beats of lead. The applying beat makes lane i's
index W + 1 + s_i, so the lane passes over its target D - 1 + (c_i - s_i)
symbols later. The target must lie at least one symbol beyond the applying
beat, because the lane compares it from the next beat on, which needs
D >= 2 - min(c_i - s_i) = 64 over the ring's range of c_i - s_i (-62 to 61,
under Deskew ring). D = 72 keeps 8 symbols more, so that a lane up to 8 slips
below that range still takes its skip within the wait and not 256 symbols
later. The longest wait, from the applying beat to the last lane's skip, is
P = D - 1 + 61 = 132 sample beats, about 2.1 dumps. A lane repeat during the
wait adds its beat to the wait and 1 to c_i - s_i alike. The target also lies less than 256 symbols
ahead, so the 8-bit compare meets it once.

W steps by 2 on the applying beat, as before. Lane i is expected at
W + s_i - 1 from that beat until it passes over its target, and at W + s_i
after it. The top sets OVERFLOW only where wr_index differs from that, so a
lane that skips at any other index is flagged. R meets K about 70 beats
after W does, and common slips are held until W reaches K, so the two-entry
queue of common slips for the read index stays in the order of their slots.
After a skip the next common slip comes two updates later at the earliest,
and a third one more update later, about 186 beats after the skip, when R has
passed K for some 45 beats. The queue therefore never holds more than two
entries.

Numbers
-------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Quantity
     - Format
     - Unit
   * - theta, sigma_i, ph_phase
     - signed Q4.20
     - sample
   * - omega, ph_freq
     - signed 24 bits
     - 2^-28 sample per sample beat
   * - phi (lane)
     - signed Q4.28
     - sample
   * - mu
     - 12 bits
     - 2^-12 sample
   * - e_i (ted_error)
     - signed 24 bits, saturating
     - detector units, K_d per sample of offset
   * - E
     - signed 27 bits
     - detector units
   * - k_theta, k_omega, k_sigma_i, k_c
     - signed 16 bits
     - products shifted right by 12
   * - h (SLIP)
     - 12 bits
     - 2^-12 sample
   * - lock threshold
     - 16 bits
     - detector units

Detector
~~~~~~~~

The detector's figures depend on the signal level. The lane model takes them
on random dual-polarization QPSK, with independent symbols of plus or minus 1
on each of the four rails, raised-cosine pulses of roll-off 0.25 truncated at
24 symbols each side, 2 samples per symbol, and the samples rounded and
clipped to 8 bits. A run is 2,560 symbols, and each figure is averaged over
its 38 complete dumps after the first. Full scale at the sample port puts the
largest sample at 127, the largest value of the 8-bit samples. With these
pulses the largest sample of QPSK is 1.93 times its symbol level (seed 1, away
from the ends of the run), so full-scale QPSK has a symbol level of 65.76.

The detector's slope K_d, per sample of timing offset per dump, is the mean
reading at +0.05 sample less that at -0.05 sample, over 0.1 sample, on the
signal of seed 1. Its own pattern noise at lock is the rms of the readings at
zero offset on the signal of seed 3. The 16QAM row is the signal of the
model's test case (Reference models, Test cases), with K_d taken over 20 dumps
per lane and the noise over every lane's dumps at its true timing.

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 26

   * - Signal
     - Symbol level
     - K_d
     - Own noise, rms
   * - QPSK at full scale
     - 65.76
     - 245,817
     - 3,805 (0.015 sample)
   * - QPSK at the testbenches' level
     - 56
     - 169,239
     - 2,746 (0.016 sample)
   * - 16QAM of the model's test case, 27 dB of noise
     - 20 and 60
     - 109,926
     - 1,880 (0.017 sample)

The S-curve repeats every symbol (2 samples), with stable points on the symbol
and unstable points half a symbol away. The loop model takes the reading at
1/8 sample of offset as K_d sin(pi/8) / pi, which is 29,943 for QPSK at full
scale, and the lane model reads 29,338 there on the signal of seed 1. At zero
offset it reads -566 (-0.002 sample) on the signal of seed 3, so a lane locks
0.002 sample off the symbol instant.

Away from lock the detector's noise grows, because the data pattern's share
of the sum grows with the offset. On the signal of seed 3 its variance at an
offset x is close to the variance at lock plus (p sin(pi x))^2, with p =
13,642 (0.056 sample) for QPSK at full scale. For QPSK at 56 the rms reaches
0.070 sample at half a sample of offset, against 0.016 at lock. The loop
model adds that part to the noise of every run.

The gains and the lock threshold below are derived from the full-scale K_d and
hold for that level. K_d grows about as the square of the symbol level, so with
the reset gains the loop runs at 0.69 of its design gain for QPSK at 56 and at
0.45 for the 16QAM case, and the lock threshold stands for 0.147 and 0.23
sample. The testbenches drive ordinary QPSK at 56, so their lock and relock
figures come from the weaker loop. Software that knows its signal level loads
gains and a threshold scaled by K_d.

Gain
~~~~

Per dump, with phases in samples, the filter's model is::

    theta_n+1   = theta_n + w_n                  w = frequency per dump
    w_n+1       = w_n + q_w,n
    sigma_i,n+1 = sigma_i,n + q_i,n              sum of sigma_i = 0
    e_i,n       = K_d (theta_n + sigma_i,n - tau_i,n) + v_i,n

with tau_i the lane's true timing. The gains assume:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Noise
     - rms per dump
     - Reason
   * - Measurement v_i
     - 0.025 sample
     - 1.6 times the detector's own noise, for line noise and 16QAM
   * - Phase (white)
     - 0
     - The phase follows the frequency
   * - Frequency walk q_w
     - 0.001 sample per dump
     - Sets the common loop's bandwidth
   * - Skew walk q_i
     - 0.0175 sample
     - Sets the skew loop's bandwidth

The skew walk is projected onto sum(sigma_i) = 0, because a common shift of
all sigma_i cannot be told from a shift of theta. The steady-state predictor
gain G (10 x 8) is the fixed point of the Riccati recursion. The filter is
unchanged by any permutation of the lanes, so G has the form::

    theta row:   a a a a a a a a
    omega row:   b b b b b b b b
    sigma rows:  c I + d J,  d = -c/8

with J the all-ones matrix. The constraint on the sum of sigma_i forces
d = -c/8, which is the coupling k_c = k_sigma / 8 on E. That leaves 11
coefficients: k_theta, k_omega, k_sigma_0 to k_sigma_7 and k_c. The solution is
a = 0.058625, b = 0.011136 sample per dump, c = 0.496637 and d = -0.062080,
and G departs from this form by less than 1e-16. The innovation needs no
prediction of its own, because each lane already samples at the predicted
phase and its e_i measures the prediction error. With the shift S = 12 the
registers are::

    k_theta = a 2^(20+S) / K_d
    k_omega = b 2^(28+S) / (64 K_d)
    k_sigma = c 2^(20+S) / K_d      (rounded to a multiple of 8)
    k_c     = k_sigma / 8

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Register
     - Default
     - Value
     - Loop gain per dump
   * - K_THETA
     - 0x0400
     - 1,024
     - 0.469 on the common phase, summed over 8 lanes
   * - K_OMEGA
     - 0x030A
     - 778
     - 0.089 sample per dump on the common frequency
   * - K_SIGMA_i
     - 0x21E8
     - 8,680
     - 0.497 on each lane's skew
   * - K_C
     - 0x043D
     - 1,085
     - k_sigma / 8
   * - SLIP
     - 0x100
     - 1/16 sample
     -
   * - LOCK
     - 0x0008_6100
     - 24,832, 8 dumps
     -

The gains scale with 1/K_d, which grows about as the square of the signal
level, and can be raised 3.77 times before a register is full. The shift is 12
because the skew gain would need k_sigma = 138,840 with a shift of 16. Capped
at 32,760, that gain is 0.117 per dump, and in the model
(``--gain-shift 16``) some lanes are still out of lock at the end of its
6,400-cycle relock runs.

Stability
~~~~~~~~~

The model forms the per-dump loop with the new phase in the detector sum from
cycle 20, so that each sum sees the old phase over its first 20 beats and the
new one over the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Loop
     - Margin
   * - Common phase and frequency
     - 45.9 degrees of phase, gain 5.8, stable for any delay up to 63 cycles
   * - Skew of each lane
     - gain 6.5
   * - 1 to 7 lanes in the reduction
     - stable, at least 30 degrees and gain 2

With fewer than 8 lanes in the reduction the coupling no longer cancels the
skews' common part, and the common phase gain becomes
N k_theta + k_sigma (1 - N/8) in register units for N lanes.

Lock
~~~~

The threshold is 4 times the design measurement noise, 4 x 0.025 x K_d =
24,582, rounded up to the next multiple of 256 as 24,832 (0x6100), or an
offset of 0.101 sample. It lies below the detector's reading at 1/8 sample of
offset at full scale (Detector). The detector also reads zero half a symbol
away from lock, where the loop drives the lane off slowly at first. A lane
that starts there can pass the test and then drop out again, which happens
in about one in seven of the model's rate switches with 4 dumps and in about
1% with 8 (Relock), so the count is 8. sb_lock can therefore rise and fall
while a lane acquires, and the relock time counts to the last rise.

Relock
~~~~~~

A rate switch clears omega, every sigma_i, every s_i and every lock and
restarts every lane when sb_rate_ack changes, and theta keeps its value. The
model counts from that change, with 33 cycles before the first sample beat
(the settle time of 32 cycles, then the edge that takes the beat), the lanes'
256-beat restart, the loop's hold for 18 updates, lock counting from the first
update after it, and sample beats in every cycle. Each set draws every lane's
offset within one symbol (plus or minus 2 samples) and a common frequency
within 200 ppm, so the model's start from theta = 0 stands for any value that
theta keeps.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 13 13 13 13

   * - Lock count
     - Noise
     - Switches
     - Worst
     - 99.9%
     - Median
     - sb_lock fell after a rise
   * - 8
     - detector's own
     - 2,000
     - 3,369
     - 3,287
     - 2,369
     - 0.9%
   * - 8
     - design (0.025)
     - 2,000
     - 3,532
     - 3,369
     - 2,384
     - 0.7%
   * - 4
     - detector's own
     - 2,000
     - 3,460
     - 3,216
     - 2,117
     - 14.5%
   * - 4
     - design (0.025)
     - 2,000
     - 3,276
     - 3,134
     - 2,125
     - 13.1%

The model allows sb_lock to fall after a rise in
at most 5% of the switches at the default count of 8 dumps. The requirement
counts from the last change of sb_rate_sel, and sb_rate_ack changes at most 86
cycles after it (Rate control). The worst relock in the table is therefore
3,532 + 86 = 3,618 cycles from that change, within the 4,000 allowed.

Lanes that start exactly half a symbol off, at plus and minus 200 ppm, relock
within 3,267 cycles. In long runs at 200 ppm with each lane's skew drifting
1e-4 sample per beat, with and without 10% of the beats missing, 1,401 slips
(1 of which waited and 7 cancelled) left every lane in lock, within 0.090
sample of its timing. Those runs give the lanes configured skews from -56 to
55, and a lane waited at most 129 sample beats for its scheduled skip.

Lane alignment
~~~~~~~~~~~~~~

For each lane the model takes the whole-symbol offset between the symbol that
the lane samples and the one that its index names. The offset is formed from
theta + sigma_i, plus 2.0 for each net repeat and less 2.0 for each net skip,
common and lane, against the lane's true timing. The lanes of a run are
aligned when every lane is in lock with the same offset at the end of the run,
4,800 cycles after its start or after its rate switch.

The sweep takes the common timing from -1.0625 to 1.0625 sample, plus or minus
(1 + h), in steps of 1/64 sample, so that 0 and plus or minus 1 are among the
points. At each point one run places lanes 0 to 3 at 0.45 sample after the
common timing and lanes 4 to 7 at 0.45 sample before it, one places one, two
or three lanes at 0.45 sample on one side and the others on the other side
(the count, the lanes and the side change from point to point), and two more
draw each lane within plus or minus 0.45 sample of it. Every run has the
design noise and the pattern noise (Detector).
The power-up runs start from theta = sigma_i = 0 at plus or minus 200 ppm,
over 3 seeds. The rate-switch runs power up within half a sample of the common
timing 0, drift within 200 ppm to the swept timing, and switch at a random
moment of steady lock with the signal running on unchanged, over 2 seeds. The
new-signal runs power up in the same way with every lane within 0.2 sample of
it, and at the switch the signal of a new line rate takes over, with the swept
timing counted from the theta that the switch keeps and a new frequency
within 200 ppm, over 2 seeds. In the last set every lane has the same timing,
from -0.5 to 0.5 sample, and lane 3 drifts by 3e-4 sample per beat until it
has taken one lane slip and then stops. After the rate switch lane 3 arrives
with the other lanes again, as SKEW_3 says.

The loop model's check fails on every run that is not aligned. The columns
give the same sweep with the hold but without the probe
(``--probe-updates 0``, where omega acquires through the whole hold) and
without the hold (``--acquire-updates 0``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 17 17 16

   * - Runs
     - Count
     - Not aligned
     - Hold without the probe
     - Without the hold
   * - Power-up, common timing more than 1/8 sample from plus or minus 1
     - 1,332
     - 0
     - 65
     - 357
   * - Power-up, common timing within 1/8 sample of plus or minus 1
     - 312
     - 0
     - 0
     - 290
   * - Rate switch, signal running on, also counting a changed common symbol
     - 1,096
     - 0
     - 46
     - 14
   * - Rate switch to a new signal, more than 1/8 sample from plus or minus 1
       from theta
     - 888
     - 0
     - 37
     - 262
   * - Rate switch to a new signal, within 1/8 sample of plus or minus 1 from
       theta
     - 208
     - 0
     - 5
     - 206
   * - Lane 3 slipped once before a rate switch
     - 130
     - 0
     - 0
     - 0

With the probe every run ends in lock.

Window
~~~~~~

After every update theta and each sigma_i lie within plus or minus (1 + h),
so the phase sent to a lane lies within 2 (1 + h). The probe's phase, theta +
0.5 with every sigma_i at 0, lies inside that. A lane slip that waits for
a common slip in the same direction leaves theta + sigma_i near 2h. Between
updates the lane adds omega on at most 74 sample beats (64, plus 10 when pauses
move the update's application). While a scheduled skip waits, the lane runs
at theta + sigma_i - 2.0, which is the phase it would have had without the
slip, and no common slip is decided. The phase then drifts for up to the
longest wait P = 132 sample beats more (Common skip, with c_i - s_i at most 61)
before a slip brings it back. The frequency estimate peaks at 0.0012 sample
per beat, 2.9 times the 200 ppm drift, and is bounded here by 0.002, so the
drift is at most (74 + 132) x 0.002 = 0.412 sample. Hence:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - h = 1/16 (default)
     - h = 0xCB0 (largest)
   * - Largest abs(d)
     - 2 x 1.0625 + 0.412 = 2.537
     - 2 x 1.7930 + 0.412 = 3.998
   * - Even output basepoint
     - -3 to 2
     - -4 to 3
   * - Samples used, from P0
     - -5 to +6 (12 samples)
     - -6 to +7 (14 samples)

The 6 taps of an output reach from 2 samples before its basepoint to 3 after,
and the odd output lies one sample later. The lane places P0 at index 6 of
the 16-sample window, counting from the oldest sample from 0, so the window
holds samples -6 to +9 of P0 and the basepoint is clamped to -4 to 5. The
early end binds: the basepoint stays at -4 or above while 2 (1 + h) + 0.412 is
at most 4, which allows h up to 0.794, or 0xCB0 in SLIP's LSB of 2^-12 rounded
down to a multiple of 16. SLIP refuses larger values. The default h leaves 1
sample spare at the early end and 3 at the late end, and the long runs never
moved the phase beyond 2.182.

Deskew ring
~~~~~~~~~~~

A lane's index names transmitted symbols, because it holds over a repeat and
steps by 2 over a skip. Every lane therefore writes index W + s_i when the
common write index is W (one less while its scheduled skip waits), and the
symbol of common index R lies at index R + c_i in lane i, whatever slips the
lane has taken. Lane slips change only the distance between write and read.
Adding s_i to the read address as well would misread a lane by one symbol for
each net slip.

A common skip drops common symbol K on every lane, at lane i's index K + c_i,
and the read index steps over K, which m_axis_tuser[1] flags on the next data
beat. While the skews stay unchanged the slot that a lane passes over is not
read, so a common skip leaves no void, and only a lane skip leaves one, on
that lane alone. A SKEW_i write during the wait can bring the read to the slot
that lane i passed over, and that slot is then void, as is every slot that a
lane skip passed over.

R trails W by 64. At the memory edge that reads slot R + c_i of lane i, the
lane has just written index R + 64 + s_i, so the slot was written
64 - (c_i - s_i) edges before. That distance must be at least 2, so that no
slot is read in the cycle right after its write. wclk and rclk come from
different branches, and the SRAM's typical-only view gives no time from a
write to a read of the same word. The distance must also be at most 127,
because the 128th write after a slot's own reuses its address. That keeps one
free slot between the newest write and the oldest read.

A common slip moves the distance by one slot until R meets its symbol. After
a common repeat every lane has held its index while R goes on to the repeat's
slot, so the distance is one short. After a common skip a lane that has
passed over K + c_i is one ahead until R steps over K, so the distance is one
long. The lanes pass over their targets at different times, but each lane's
distance stays within one slot of 64 - (c_i - s_i).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Slots
   * - Spread of c_i - s_i at the skew limits (-60 to 60)
     - 120
   * - Common repeat, distance one short
     - 1
   * - Common skip, distance one long
     - 1
   * - Write-to-read latency of the newest read
     - 2
   * - Free slot between the newest write and the oldest read
     - 1
   * - Total, of 128
     - 125
   * - Left for net lane slips beyond the configured skew
     - 3

The ring is safe for c_i - s_i from -62 to 61. SKEW_i stays limited to plus
and minus 60, so a lane at skew 60 can take one net repeat and a lane at -60
two net skips. The model runs the index and read rules through lane slips at
skews of plus and minus 60, four common skips, two common repeats, a lane
repeat while its skip waits and a lane repeat cancelled against a common
skip. It finds every read aligned, with distances from 2 to 126, and every
lane losing exactly the K of each common skip and the symbols of its own
skips, with no other void.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Clock
     - Source
     - Use
   * - clk_a
     - PLL output 0
     - 1.0625 GHz or 1.125 GHz by speed grade, rate A, asynchronous to clk_b
   * - clk_b
     - PLL output 1
     - 750 MHz, rate B
   * - scan_clk
     - test controller
     - 200 MHz, shift only
   * - clk_core
     - rate mux, then test mux
     - Top logic, SRAM reads, lane read side
   * - clk_lane[i]
     - lane gate i
     - Lane logic and SRAM writes, in phase with clk_core

Rate mux
   clk_a and clk_b each pass a clock gate (ICGx*_ASAP7) whose enable comes
   from a two-register synchronizer in that clock's own domain, qualified by
   the other side's enable being off, fed back through the synchronizer. An
   OR2 joins the two gated clocks, and the rate control selects. Only the
   mux's own registers see clk_a or clk_b directly, and clk_a and clk_b meet
   nowhere else. The select must stay put for a few cycles of the slower
   clock after each change, because a side's shut report does not include its
   synchronizer's first register. Why each synchronizer's input is safe to
   sample is given under Inputs of the rate mux's synchronizers.

Rate control
   A clk_core register drives the rate mux's select and moves it only at the
   end of the drain in the interface's switch sequence, so the select then
   holds for at least the drain and the settle time. The drain
   (RATE_DRAIN_CYCLES in suhail_tr_pkg) counts edges from the fall of
   s_axis_tready to the new select. It must be at least the stream latency L
   of 9 cycles, replies included, so that the last output beat has left when
   the select changes, and 16 leaves 7 to spare. A beat taken at edge k
   leaves the port register at edge k + 8 and is seen in the cycle after it.
   The main testbench counts those 8 edges and prints them as L, and checks
   every output beat and reply against that count. The old clock still runs
   for two or three of its cycles while its side closes, with m_axis_tvalid
   at 0.
   RATE_SETTLE_CYCLES (32) counts from the change of sb_rate_ack to the rise
   of s_axis_tready.

   Counted from the change of sb_rate_sel, a switch takes at most 27 clk_core
   cycles to the change of sb_rate_ack: up to 4 to the fall of s_axis_tready,
   the drain of 16, up to 3 of the old clock while its side closes and up to
   4 of the new clock. A request withdrawn during its switch is answered by a
   second switch after the settle time, so sb_rate_ack settles at most
   2 x 27 + 32 = 86 cycles after the first change of sb_rate_sel. Every lane
   must be back in lock within 4,000 cycles of the last change of sb_rate_sel,
   which for a withdrawn request is its withdrawal. The switch's own span
   counts against that limit.

   While the core logic is in reset the select is sb_rate_sel itself, so that
   clk_core starts on the clock it selects. The select register is loaded from
   the synchronizer of sb_rate_sel in the first three cycles after the release
   and takes over on the fourth edge. The select is the OR of the register and
   of sb_rate_sel gated by the handover, so the register's term already holds
   the value when the direct term drops out, and the handover makes no pulse
   on the select while sb_rate_sel is steady. These registers reset
   asynchronously, because clk_core stops while rst_n is low, and stay out of
   the scan chains like the muxes' own.

Test mux
   The same structure between the rate mux output and scan_clk, selected by
   test_mode. Its output is clk_core. test_mode low clears the scan side's
   enable registers asynchronously, which is glitch-free with a latch-based
   gate. Both muxes' gates are clock selectors: their test enables are tied
   low and their registers stay out of the scan chains.

Lane gates
   Eight clock gates at the top: clk_lane[i] is clk_core gated by
   lane_enable[i] OR lane_reset[i], with scan_en as test enable. The enable
   register resets to 1. clk_core also goes to each lane's clk_core pin.
   Synthesis infers further gates on register banks inside the lanes, with
   scan_en as test enable.

Clock arrival is budgeted at registers, not at pins. Every register and SRAM
clock pin of both levels arrives 540 ps after clk_a or clk_b at SS, within
40 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Segment
     - Delay at SS
   * - Rate mux and test mux
     - 120 ps
   * - Top tree, from the test mux to the lane gates and clk_core pins
     - 200 ps
   * - Lane gate, or an equal delay on the clk_core branch
     - 40 ps
   * - Lane tree
     - 180 ps
   * - Total, against the specification's 600 ps
     - 540 ps

The top has one tree from the test mux output. Its leaves are the eight lane
gates, the eight lane clk_core pins and the top's registers. The branch to the
top's registers gets a delay at its root equal to the lane gate plus the lane's
measured insertion, because the tree builder does not read pin latencies.
Inside a lane, clk_lane drives the registers and wclk, and clk_core drives rclk
and about 80 read-side registers, padded at its root to the clk_lane tree's
insertion. wclk, rclk and every register of a lane thus arrive within 80 ps,
and lane-to-top paths within 100 ps.

Speed grades
------------

Rate A comes in two speed grades, which differ only in clk_a. Rate B and
shift are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Grade
     - Rate A
     - clk_a
     - Period
     - Shortest clk_core phase
   * - g1062
     - 8.5 GBd
     - 1.0625 GHz
     - 941.176 ps
     - 470.588 ps
   * - g1125
     - 9 GBd
     - 1.125 GHz
     - 888.889 ps
     - 444.444 ps

The uncertainty in func_a (28 ps setup, 8 ps hold), the top's port budgets
in ps and every other limit are the same at both grades. The lane's port
budgets follow the period, so a lane port has 355.6 ps inside the lane at
g1125. Power, static drop, the rate switch and the flat timing are measured
at each grade's clk_a. Both levels are synthesized and laid out once, at
g1125, and that layout is signed off at both grades.

clk_a's period is given once, in constraints/grades.tcl. The constraints read
it through the environment variable GRADE, and the grade's design files, the
testbench's period (+period_ns) and the project's checks take it from there.
Each level's sign-off configuration has a variable grade (g1062 unless
-D grade=g1125 is given), and the file of that grade under signoff/grades adds
its design file, its func_a clock entry and the lane's port budgets.

Resets
------

rst_n is asynchronous and asserted low. Each clock domain has its own reset
synchronizer, which asserts at once and releases on its own clock. With
test_mode high every synchronizer output is held released. The lanes' resets
are synchronous, from one top register per lane, asserted while the core reset
is active or CTRL.lane_reset[i] is set.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Domain
     - Logic reset
     - Effect of that reset alone
   * - clk_a
     - Rate mux, side A
     - Side A closes, so clk_core stops if it carries clk_a.
   * - clk_b
     - Rate mux, side B
     - Side B closes. A switch to rate B waits for the release.
   * - scan_clk
     - Test mux, scan side
     - The scan side stays closed.
   * - clk_core
     - The top, and every lane through its rst_n
     - Every state, count and register returns to its reset value. Each lane
       restarts after the release.
   * - clk_lane[i]
     - Lane i (CTRL.lane_reset[i])
     - The lane's registers hold their reset values, its slots are void, it
       is out of the reduction, its sigma_i is frozen and its lock is clear.
       It restarts when the bit clears, or where its reset had to wait for
       the lane's answers, once that reset has acted.

No port accepts a transfer while the logic behind it is in reset.
s_axis_tready is low while the clk_core logic is in reset, and the top sends a
lane in reset no samples, requests, loop updates or reads. What each port
shows during and after each reset is given in the interface.

A rate change (sb_rate_ack changes) clears every lock, sets omega, every
sigma_i and every s_i to 0 and restarts every enabled lane. theta keeps its
value, so the common symbol index runs on through the switch. Configuration
registers, the common slip counts and the lanes' own slip counts keep their
values.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - clk_core
     - Held
   * - func_a
     - clk_a, 941 ps (g1062) or 889 ps (g1125)
     - test_mode 0, scan_en 0. Case analysis on the enables of all four mux
       gates lets only clk_a reach clk_core. clk_b and scan_clk are
       asynchronous to it.
   * - func_b
     - clk_b, 1,333 ps
     - As func_a, with clk_b.
   * - shift
     - scan_clk, 5 ns
     - test_mode 1. Only the scan side of the test mux is open. scan_en is
       not held, and is timed as a scan input against scan_clk with the
       shift port budget.

Each level has one SDC per mode, arranged by clock and interface. The lane's
SDC creates clk_lane and clk_core on its pins with equal periods and no
exception between them, so lane-to-top paths and the SRAMs are timed as
synchronous in both functional modes. In every mode each pair of clk_a, clk_b
and scan_clk is bounded to one clk_a period and false for hold, since only
synchronizers take these crossings. The constraints of synthesis and layout
hold the three apart as logically exclusive clock groups instead.

Inputs of the rate mux's synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each enable synchronizer of the rate mux samples the AND of the select and of
the other side's shut report, two signals from different domains. The
structural crossing check cannot prove such a join, so sign-off lists it as a
crossing of scheme "other", and the rate-switch check asserts the argument
below instead.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Synchronizer
     - Clock
     - Input
   * - u_rate_mux.u_sync_0
     - clk_a
     - request_0 = ~select & ~busy_1
   * - u_rate_mux.u_sync_1
     - clk_b
     - request_1 = select & ~busy_0

The select is rate_mux_select, driven by the clk_core select register of
tr_rate_control, or by sb_rate_sel while the core logic is in reset. busy_0 is
enable_0 OR hold_0, both registers on clk_a, and hold_0 takes enable_0 one
edge later. busy_0 therefore rises with enable_0 and falls one edge after it,
and only one of its two terms moves at any edge. busy_1 is the same on clk_b.

The argument rests on each synchronizer's input moving at most once per
switch, and on the select and the busy it is combined with never moving in the
same cycle of that synchronizer's clock. A switch starts only from
RATE_STEADY, which follows the change of sb_rate_ack and the settle time, so
when the select moves the old side's busy is 1, the new side's is 0 and both
have been steady for at least 48 cycles. In a switch to rate B the select
rises while busy_1 is 0, so request_0 falls with it, and request_1 stays 0
because busy_0 is still 1. enable_0 falls at the second clk_a edge after the
select and hold_0 at the third, so busy_0 falls three clk_a edges later. That
is 2.8 ns in the RTL, and about 2.3 ns in the layout, where the clk_core tree
launches the select 540 ps late, more than one clk_b cycle in both. request_1
rises then, with the select steady, and side B opens two clk_b edges later.
busy_1 rises while the select holds request_0 at 0. A switch to rate A is the
mirror image, with busy_1 falling three clk_b edges (4.0 ns) after the select.
The select register moves again only at the end of the next drain, after
sb_rate_ack and the settle time, so no move of the select can overtake a shut
report still on its way. Each first register therefore sees a single change
that cannot glitch, and a metastable capture only delays its side's enable by
one cycle.

While rst_n is low every register of both sides is held in reset and the
synchronizers sample nothing. From the release of rst_n to the fourth clk_core
edge after the core reset ends, the select is sb_rate_sel itself, and the
argument then holds only while sb_rate_sel stays put for a few cycles of the
slower clock after each change. The interface therefore requires sb_rate_sel
to stay put from the release of rst_n until s_axis_tready has risen, and the
rate-switch check does not change it in that window.

The rate-switch check (make check-rate-switch) asserts at every move of the
select outside reset that each request moves exactly once, the old side's with
the select and the new side's with the fall of the old side's busy at least
one cycle of the new side's clock later, and that neither busy moves less than
one cycle of its synchronizer's clock from a move of the select. Over 16 seeds
with and without the early capture below, the closest moves are 2.824 ns (2.12
clk_b cycles) at u_sync_1 and 4.000 ns (4.25 clk_a cycles) at u_sync_0.

Hold exception on sb_rate_ack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizer of sb_rate_ack (u_rate_ack_sync) samples rate_b_enable, the
enable register of the rate mux's clk_b gate (u_rate_mux.u_sync_1), on
clk_core. In func_b both ends run on clk_b, and the capture edge arrives some
400 to 520 ps after the launch edge, behind both muxes and the top tree. A hold
fix would only fill the synchronizer's input with delay, so the path keeps the
crossing's bound of one clk_a period and is false for hold. This is safe because clk_b
reaches clk_core only through the gate u_gate_1, whose latch is transparent
while clk_b is low and holds its enable through each high phase.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - rate_b_enable at clk_b edge k
     - clk_b pulses on clk_core
     - Effect of a hold race into u_rate_ack_sync
   * - Rises
     - From edge k+1 on
     - None. Edge k makes no pulse, so nothing captures on the launch edge.
   * - Falls
     - Up to edge k
     - The first stage takes the 0 at edge k instead of at the next clk_core
       edge, and sb_rate_ack falls one clk_core edge sooner.

When rate_b_enable rises, side A has been shut for at least one cycle of each
clock, so clk_core has no edge between edges k and k+1, and edge k+1 takes the
new value a full cycle after its launch. When it falls, the next clk_core edge
is the first clk_a pulse after side A opens. The select stays put through the
change-over, as the rate mux requires, so rate_b_enable cannot rise again
before then. clk_core stops meanwhile for at least one clk_b cycle and two
clk_a cycles, and a first stage that goes metastable at edge k resolves long
before the second stage samples it. Either value it settles to gives a correct
sequence. tr_rate_control waits in RATE_SWITCH until sb_rate_ack equals the
target, and tr_restart acts on the change of sb_rate_ack in whichever cycle it
comes, so a switch to rate A passes through the same states one edge earlier. A
fall of rate_b_enable by reset is not launched by clk_b, and rst_n resets
u_rate_ack_sync at the same time, so it makes no race.

The rate-switch check asserts both premises at every change of rate_b_enable:
no clk_b pulse at the edge of a rise, and none after a fall until the next
rise. It runs each of its 16 seeds of clock phases and request times twice,
the second time with the first stage forced to 0 just after the last clk_b
pulse of every fall (+early_ack), and every check of that bench must pass in
both runs.

Floorplan
---------

Top
   A rectangle of 1.4:1 with its long side to the south. The lanes sit in 4
   columns and 2 rows, all R0, lanes 0 to 3 in the lower row, over a south
   band that holds the top's logic, with the reduction and Kalman filter in
   its middle and the clock muxes under the clock pins. Channels between
   lanes are 10 to 12 um and hold only repeaters and clock branches. The top
   routes on M1 to M7, and M8 and M9 carry power.

Lanes
   About 70 x 90 um at 60% utilization (planned), within 2:1, routing on M1
   to M6. The SRAM is flush with the lane's east edge near its south end, R0,
   with its pins facing the lane's logic, and the read-side registers sit
   between it and the south pins. The logic next to the SRAM's pins is kept
   below 60% for the hold buffers.

Pins
   Both streams, the sideband and the scan ports are on the south edge, on M5
   and M7. The stream pins follow the neighbours' order, interleaved by sample
   slot, so each lane's samples lie at four places spread over the whole edge.
   Scan and sideband pins are at both ends, and the clocks in the middle above
   the clock muxes. All lane pins are on the lane's south edge on M5.

Routing
   The lower row's samples and read data run along the band on M4 and M6. The
   upper row's go north on M7 over the lower row and are spread along the
   channel between the rows, then drop to the upper lanes' pins. The loop and
   configuration nets run to the middle of the band.

Band height
~~~~~~~~~~~

The band is the larger of two heights.

Routing demand. Each lane's four sample slots lie near 0, 1/4, 1/2 and 3/4 of
the edge, so at the middle of the band two of them (32 bits in and 32 out) lie
across the middle from the lane's column. The lower row brings 4 x 64 = 256
stream nets across the middle, and the upper row's 256 take the channel
between the rows. Each lane also has 178 loop, configuration and read-control
nets to the middle, of which 66 are shared by all lanes. A cut just beside the
middle thus carries 256 + 4 x 112 + 66 = 770 nets. M4 and M6 give 20.8 and
15.6 horizontal tracks per um. Half of them go to the long nets and the rest to
the band's own logic and the router's reserve, which gives 18.2 tracks per um
and a band of 770 / 18.2 = 42 um.

Area. The plan's lane holds 25,000 cells in about 6,300 um2 at 60% beside the
SRAM, about 0.14 um2 per cell. The top's 16,000 cells then need
16,000 x 0.14 / 0.6 = 3,700 um2, which is 12 um over the band's length of
about 316 um.

The band is therefore at least 42 um high (planned). The channel between the
rows carries 256 stream nets on 12 um, which is 59% of its M4 and M6 tracks.
With lanes of 70 x 90 um, channels of 12 um and margins of 5 um, the top is
4 x 70 + 3 x 12 + 10 = 326 um by 2 x 90 + 12 + 42 + 5 = 239 um, which is
1.36:1, so the outline is widened to 1.4:1 (about 335 x 239 um, planned).


Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit ad56789, and the outlines below are fixed with
it. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Die (um)
     - Derivation
   * - tr_lane
     - 75.168 x 96.120
     - The routed lane's cells take 4,161 um2 (sign-off, run lane-05). The
       core of 7,185 um2 less the SRAM's 281 um2 holds them at 60.3%, which
       sign-off reports as 62.3% utilization. The height is 356 rows, which
       gives 1.28:1.
   * - suhail_tr
     - 362.988 x 259.470
     - Four lanes, three channels of at most 12 um and two margins of 5 um
       give 346.7 um. Two lane rows, the channel between them, the band of
       at least 50 um and the north margin give 259.2 um. The width is then
       raised to 1.4 times the height and both are rounded up to the site
       and row grid. On the placement grid the channels are 11.66 um between
       columns and 11.88 um between rows, the band is 50.2 um high and the
       widening goes to the east and west margins (13.8 and 13.5 um).

Loss of lock
------------

LOCK_LOST (interface, Lock and restart) holds a sticky bit for each lane that
has left lock. A lane leaves lock in one of three ways: through its dumps or a
rate change while it runs, or because CTRL stops or resets it. Only the first
two count, and a dump counts for every lane in its reduction. The restart
logic registers, for each lane, that it was in lock, enabled, out of reset and
in state RUN (lock_running), and a loss is that register set while the lock is
clear. A stopped lane leaves state RUN one cycle before its lock clears, so the
register is already clear when the lock falls. A detector that looked at CTRL
in the cycle of the fall would set the bit for a lane disabled and enabled
again by two writes two beats apart. A lane stopped after the dump's 64th
sample beat is still in that dump's reduction, so the dump's sum also flags a
loss for it where it ends a lock that the stop has already cleared. A stopped
lane keeps its dump counts until that sum has been judged, and its flag comes
in the cycle in which a running lane's lock would clear. Either way the bit is
set one cycle after the lock clears, and a write of 1 in the same cycle as a
loss leaves it set, as for OVERFLOW.

Release 1.4 added the register as a functional ECO on the routed top of
release 1.3 (runs/eco-01-patch.rst). From release 1.5 the top is laid out
from RTL that holds it, by the flow of every other release.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Level
     - Grid
     - Static drop
   * - Lane
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6, and a macro grid
       with at least three M5 straps of each supply across the SRAM
     - 1.0%
   * - Top
     - M8 and M9 straps. The M8 straps lie over the lanes' M6 straps and
       join them through V7 and V6 with M7 landing pads.
     - 2.0%

The drops of the two levels add, so the 3% of the specification is shared as
1.0% inside a lane and 2.0% at the top, measured to the lanes' pins. Each SRAM
counts 3 mW. The kit's view carries placeholder internal power (about 6 mW at
1.0625 GHz), so sign-off is given a run-time copy of that Liberty without its
internal power groups, and the 3 mW are added to it.

Registers, clock cells and most logic use LVT cells. SLVT cells are used only
on paths that need them, at most 25% of each level's cells, and RVT cells
wherever slack allows. The top's repairs from global routing on use LVT and
RVT cells only, as do the lane's (see Budgets). Ahead of its repair on the
routed database the top moves the combinational cells of every path within
60 ps of clk_a at the layout's grade to SLVT.

Test
----

Full scan with muxed-D scan flops (SDFH, which have an inverted output only,
so the chains invert). Each lane has 4 chains and the top 4, 36 in all, each
inside its partition, stitched by location after global placement. Out of the
chains stay the registers of both clock muxes and the reset synchronizers,
which would stop clk_core or release a reset while shifting, and the SRAMs'
contents. Resets are synchronous inside the lanes, and test_mode holds every
reset released during shift. On entry to test the tester gives 4 scan_clk
cycles before shifting.

Budgets
-------

A register-to-register path in func_a at SS has about 740 ps of logic at
g1062 and 690 ps at g1125, after clock-to-Q, setup, the 28 ps uncertainty and
5% derates on data and clock. A register stage holds at most one 16 x 12
multiply, or one adder tree of four carry-save levels and a carry-propagate
adder. The SRAM gives data 218 ps after rclk at TT, taken as 240 ps with the
10% derate of its typical-only view, and its address and write inputs need
50 ps of setup and hold. Registers on both sides keep these paths inside the
lane. Hold into the SRAM at FF needs 2 to 5 small buffers per input pin. Every
lane port gets 40% of the period inside the lane and 60% at the top.

Long wires in the band couple strongly to their neighbours. Timed with the
delay that switching neighbours add, the layouts of release 1.1 missed setup
in func_a at SS by 111.8 ps although they met it without. Both levels are
therefore repaired with that delay counted from global routing on, and the
flat block must meet setup and hold with it in every mode and corner at each
grade. Sign-off times without it, so its slack is the larger. With the delay
counted, the repairs on global routes reached for SLVT cells beyond the 25%
of a level, so from global routing on both levels repair with LVT and RVT
cells only. Synthesis sees no neighbours at all, and the top's Kalman filter
lost 32 ps to them on its longest paths, so the top is synthesized with 60 ps
of setup uncertainty on clk_a instead of 28. On the routed top the flat
timing with neighbours still took up to 50 ps more than the layout's own on
the filter's products at g1125, so the cells of the paths within 60 ps of
their clock move to SLVT before the repair on the routed database. The
layout's own timing reads the lanes' views and counts the ports from the
top's registers alone. It gave the scan outputs of one lane's chains 20 to
30 ps more hold than flat timing, so those ports carry one delay buffer
each.

In func_a and func_b, scan_en is held at 0, so every scan flop selects D and
scan_in reaches no register. The kit's scan flops carry no condition on
their SI arcs, so the timer still times scan_in into each chain's first
register. Those paths are false in both functional modes at both levels, and
timed in shift. The equivalence check proves this: with scan_en at 0, each
level's routed netlist equals its RTL, which reads no scan_in.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - Target
     - Limit
     - Checked by
   * - Period and uncertainty
     - Setup uncertainty 28 ps at 941 ps (func_a, g1062) or 889 ps (func_a,
       g1125) and 40 ps at 1,333 ps (func_b), hold uncertainty 8 ps in every
       mode
     - Sign-off sdc and slack, SS and FF, at both levels
   * - Input delay
     - 425 ps (func_a), 600 ps (func_b), 30 ps min
     - Sign-off sdc and slack
   * - Output delay
     - 375 ps (func_a), 535 ps (func_b), 20 ps hold
     - Sign-off sdc and slack
   * - Scan ports
     - 40% of the shift period
     - Sign-off sdc and slack
   * - Lane port budgets
     - 40% of the period in the lane
     - Sign-off sdc at the lane
   * - Timing across the hierarchy
     - No negative slack, every mode and corner, at each grade
     - make check-flat
   * - Timing with crosstalk
     - No negative slack with the delay of switching neighbours, every mode
       and corner, across the hierarchy, at each grade
     - make check-crosstalk
   * - Skew
     - 80 ps within a partition, 100 ps lane to top
     - Sign-off clocks, make check-clocks
   * - Insertion delay
     - 600 ps from each PLL output to any register or SRAM clock pin
     - make check-clocks
   * - Timing loop
     - 14 cycles from dump to new phase at every interpolator
     - make check-loop, the loop model
   * - Vt mix
     - SLVT at most 25% of each level's cells
     - make check-vt
   * - Static IR drop
     - 3% per rail, 1.0% in the lane and 2.0% at the top, 3 mW per SRAM
     - Sign-off power and ir at both levels, make check-ir
   * - Rate switch, clock
     - No high or low phase at clk_core shorter than clk_a's (470.588 ps at
       g1062, 444.444 ps at g1125)
     - make check-rate-switch
   * - Rate switch, relock
     - Every lane in lock within 4,000 cycles of the last change of
       sb_rate_sel (for a withdrawn request, its withdrawal)
     - make check-rate-switch, bench figure relock_cycles; the loop model
   * - Throughput
     - 8 symbols in every cycle, 8 out on average
     - Bench figure out_symbols_per_cycle (at least 7.99)
   * - Top outline
     - 1.4:1, channels at most 12 um, M1 to M7
     - make check-floorplan, sign-off routing
   * - Lane outline
     - At most 2:1, 60% utilization, M1 to M6
     - make check-floorplan, sign-off routing
   * - Pins
     - South edge, M5 and M7, the neighbours' order
     - make check-floorplan
   * - Size
     - Lane 25,000 cells, top 16,000 of its own (planned)
     - Sign-off size
   * - Scan
     - Every chain shifts, 4 per lane and 4 at the top
     - make check-scan
   * - Reset
     - No control output unknown after reset, four-state simulation
     - make check-xprop
   * - Function
     - The testbench's runs, including every reset alone in mid-traffic
     - Sign-off bench, coverage and mutants
   * - Equivalence
     - Each level's routed netlist equal to its RTL, with scan_en at 0
     - make check-equivalence, sign-off rtl and equiv
   * - Layout
     - DRC, LVS, antennas, grid, placement
     - Sign-off layout and decks at both levels
