Interface
=========

suhail_tr takes the receiver's sample stream, one symbol of each of eight
subcarriers in every beat, recovers the symbol timing of each subcarrier and
returns all eight resampled and aligned to a common symbol. Each subcarrier is
handled by its own lane partition (tr_lane, instances u_lane0 to u_lane7), and
the top (suhail_tr) closes the timing loop over all of them and reads the lanes
out in step. Configuration travels in-band on the same streams.

Every port except the clocks, rst_n, sb_rate_sel, test_mode and the scan ports
is synchronous to clk_core. In func_a clk_core carries clk_a (rate A,
1.0625 GHz at speed grade g1062 and 1.125 GHz at g1125), in func_b it carries clk_b (rate B, 750 MHz), and in test it
carries scan_clk. A cycle in this document is a clk_core cycle.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Timing
     - Use
   * - clk_a
     - in
     - 1
     - clock
     - PLL output 0, 1.0625 GHz (g1062) or 1.125 GHz (g1125), rate A
   * - clk_b
     - in
     - 1
     - clock
     - PLL output 1, 750 MHz, rate B, asynchronous to clk_a
   * - scan_clk
     - in
     - 1
     - clock
     - 200 MHz from the test controller, used in test only
   * - rst_n
     - in
     - 1
     - asynchronous
     - Reset, asserted low, released through a synchronizer in each clock
       domain
   * - s_axis_tdata
     - in
     - 512
     - clk_core
     - 32 samples of 16 bits (slot layout below)
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - Beat present
   * - s_axis_tuser
     - in
     - 1
     - clk_core
     - High on a configuration beat
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - Last beat of a configuration packet
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - Low while the core logic is in reset and during a rate switch
   * - m_axis_tdata
     - out
     - 512
     - clk_core
     - Aligned symbols in the input's slot layout, or a reply
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - Beat present
   * - m_axis_tlast
     - out
     - 1
     - clk_core
     - Last reply of a packet
   * - m_axis_tuser
     - out
     - 10
     - clk_core
     - Beat flags (table below)
   * - sb_rate_sel
     - in
     - 1
     - asynchronous
     - Rate request, 0 for rate A and 1 for rate B
   * - sb_rate_ack
     - out
     - 1
     - clk_core
     - Rate that clk_core carries now
   * - sb_lock
     - out
     - 8
     - clk_core
     - Bit i is high while lane i is in lock
   * - test_mode
     - in
     - 1
     - static
     - Selects scan_clk for clk_core and holds every reset released
   * - scan_en
     - in
     - 1
     - scan_clk
     - Shift enable, also the test enable of every lane clock gate
   * - scan_in
     - in
     - 36
     - scan_clk
     - Chain inputs, bits 4i+3 to 4i for lane i, bits 35 to 32 for the top
   * - scan_out
     - out
     - 36
     - scan_clk
     - Chain outputs, numbered as scan_in

There is no m_axis_tready. The receiver of m_axis must take every beat.

Samples and slots
-----------------

A sample is 16 bits wide. Its I part is in bits 7 to 0 and its Q part in bits
15 to 8, each an 8-bit two's complement number. Each polarization carries two
samples per symbol, the even one on the symbol and the odd one between symbols.

A stream word holds 32 sample slots. Slot k occupies bits 16k+15 to 16k. It
belongs to lane k mod 8 and carries that lane's sample j = k div 8, so lane i
finds its four samples in slots i, i+8, i+16 and i+24.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 62

   * - j
     - Slots
     - Bits
     - Sample of lanes 0 to 7, in slot order
   * - 0
     - 0 to 7
     - 127:0
     - X polarization, even
   * - 1
     - 8 to 15
     - 255:128
     - X polarization, odd
   * - 2
     - 16 to 23
     - 383:256
     - Y polarization, even
   * - 3
     - 24 to 31
     - 511:384
     - Y polarization, odd

The output word has the same layout. A lane's output symbol is its four
interpolated samples in the same order of j. Output samples are rounded and
saturated symmetrically to the range -127 to 127, so -128 never appears. At
phase 0 an output sample lies within 1 LSB of its input sample.

Input stream
------------

A transfer takes place in every cycle in which s_axis_tvalid and s_axis_tready
are both high. s_axis_tready is high whenever the core logic is out of reset
and no rate switch is in progress, so the source waits only across a switch
(Rate change below).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - tvalid
     - tuser
     - Cycle
   * - 0
     - any
     - Idle. Nothing is transferred.
   * - 1
     - 0
     - Sample beat. It carries one symbol of each lane.
   * - 1
     - 1
     - Configuration beat. Only tdata bits 31 to 0 and tlast are used.

Idle cycles may come anywhere and last any number of cycles. A lane treats an
idle cycle and a configuration beat alike, as a cycle without a sample, and
loses nothing across it. s_axis_tlast is ignored on sample beats.

Output stream
-------------

Every input cycle produces exactly one output cycle, a fixed latency L later.
L is a constant of the RTL, the same at both rates and for every kind of
beat.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input in cycle t
     - Output in cycle t + L
   * - Sample beat
     - A data beat, or an empty cycle (m_axis_tvalid low) where a common
       repeat falls
   * - Configuration beat
     - The reply to that beat
   * - Idle, or core in reset
     - An empty cycle

A data beat carries in each lane's slots the symbol read from that lane's
deskew memory, and all eight symbols of one beat belong to the same common
symbol. The output therefore has one data beat for every sample beat, less one
for each common repeat. Each configuration beat leaves a gap in the data beats
and its reply fills it, so replies never compete with data.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - m_axis_tuser
     - Meaning
   * - 0
     - Reply beat
   * - 1
     - A common symbol was dropped (common skip) just before this data beat
   * - 2 + i
     - Lane i's slots in this data beat are void

A lane's slots are void while the lane is disabled, in reset or restarting
(Lock and restart below), and where the slot read is one that a lane skip or a
scheduled skip passed over. A common skip drops the same common symbol on every
lane and, while the skews stay unchanged, leaves no void. The content of a void
slot is not specified. Bits 9 to 1 are 0 on a reply beat. A common skip that
falls just before a reply is flagged on the next data beat.

m_axis_tlast is 0 on data beats. While m_axis_tvalid is low, m_axis_tuser and
m_axis_tlast are 0 and m_axis_tdata is not specified.

Configuration packets
---------------------

A packet is a header beat followed by N data beats, all of them configuration
beats. Sample beats and idle cycles may fall between the beats of a packet and
do not affect it. s_axis_tlast must be high on the last data beat and on no
other beat of the packet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Header bits
     - Field
   * - 7:0
     - Operation, 0x01 write, 0x02 read
   * - 23:8
     - Address of the first word
   * - 31:24
     - Word count N, 1 to 15

Data beat k (k from 0 to N-1) concerns the word at address + k, computed in
16 bits. In a write packet its bits 31 to 0 are the value to write. In a read
packet its content is ignored and the beat only makes room for the reply. One
packet therefore never reads and writes the same address, and never touches an
address twice.

Every configuration beat, header included, gets exactly one reply beat, L
cycles after the beat, so replies leave in request order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reply bits
     - Field
   * - 31:0
     - Header reply: the header as received. Write: the register's value after
       the write. Read: the value read. Any data beat with a status other than
       0: zero.
   * - 47:32
     - Address of the word. The header reply carries the header's address.
   * - 55:48
     - Status
   * - 511:56
     - Zero

m_axis_tuser bit 0 is high on a reply and m_axis_tlast copies s_axis_tlast of
the request beat.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Status
     - Name
     - Given to
   * - 0
     - ok
     - A beat that was carried out
   * - 1
     - bad op
     - A header whose operation is neither 0x01 nor 0x02, and every
       configuration beat after it up to and including the first beat with
       tlast, which may be the header itself
   * - 2
     - bad count
     - A header with a valid operation and N of 0 or above 15, and the beats
       that follow it as for status 1
   * - 3
     - truncated
     - The beat that carries tlast before the packet is complete (a header
       with tlast, or data beat k with tlast for k < N-1). It is not carried
       out, and the packet ends with it.
   * - 4
     - value refused
     - A write of a value outside the register's range (SKEW_i, and SLIP
       above 0xCB0). The register keeps its value.
   * - 5
     - bad address
     - A word whose address is not in the maps below, or a write to a
       read-only register. Nothing is changed.
   * - 6
     - lane off
     - A word in a lane's space while the lane is disabled or in reset
       (CTRL). The lane does not see it.
   * - 7
     - unexpected
     - A configuration beat that follows a complete packet whose last data
       beat lacked tlast, up to and including the next beat with tlast. It is
       not carried out.

Outside a packet every configuration beat is taken as a header. A header with a
valid operation and count gets status 0, whatever its address, because each
word's address is checked on its own beat. The beats after a bad header carry
the header's address plus their position, as in a good packet, and a status 7
reply carries address 0. The beats of a packet before a truncating tlast keep
their own replies, since those have already been sent. The checks are made in
the order of the table, so a bad address in a disabled lane's space gives
status 5.

Addresses
---------

Address bits 15 to 8 select the space and bits 7 to 0 the register.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits 15:8
     - Space
   * - 0x00
     - Top registers
   * - 0x01 to 0x08
     - Registers of lane 0 to lane 7
   * - 0x09 to 0xFF
     - None (status 5)

Registers are 32 bits wide. Bits outside the listed fields read as 0 and are
ignored on a write. Signed fields are two's complement and are not
sign-extended into the upper bits.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5452_0001
     -
   * - 0x01
     - CTRL
     - RW
     - 0x0000_00FF
     - 7:0 lane_enable, 15:8 lane_reset (lane i is held in reset while bit
       8+i is set)
   * - 0x02
     - STATUS
     - RO
     - 0x00FF_0000
     - 7:0 lock (as sb_lock), 8 rate (as sb_rate_ack), 23:16 restart, bit
       16+i set while lane i is out of the reduction
   * - 0x03
     - OVERFLOW
     - RW1C
     - 0
     - 7:0, bit i set when lane i's wr_index differs from the expected index
   * - 0x04
     - SLIP
     - RW
     - 0x0000_0100
     - 11:0 hysteresis h, LSB 2^-12 sample, 0 to 0xCB0, larger values
       refused (status 4)
   * - 0x05
     - LOCK
     - RW
     - 0x0008_6100
     - 15:0 lock threshold on abs(e_i), 19:16 dumps to lock and to unlock
   * - 0x06
     - LOCK_LOST
     - RW1C
     - 0
     - 7:0, bit i set when lane i leaves lock through its dumps or a rate
       change (Lock and restart)
   * - 0x08
     - K_THETA
     - RW
     - 0x0000_0400
     - 15:0 signed
   * - 0x09
     - K_OMEGA
     - RW
     - 0x0000_030A
     - 15:0 signed
   * - 0x0A
     - K_C
     - RW
     - 0x0000_043D
     - 15:0 signed
   * - 0x10 to 0x17
     - K_SIGMA_i
     - RW
     - 0x0000_21E8
     - 15:0 signed, gain of lane i
   * - 0x18 to 0x1F
     - SKEW_i
     - RW
     - 0
     - 7:0 signed skew c_i of lane i, -60 to 60, other values refused
       (status 4). A positive c_i is a lane whose symbols reach the input
       c_i beats after those of the common symbol. After the core reset and
       after a rate change, where LANE_SLIPS_i starts from 0, c_i is the
       lane's whole skew at the rate in use. Lane slips then follow the
       lane's drift with SKEW_i unchanged.
   * - 0x20
     - THETA
     - RO
     - 0
     - 23:0 signed common phase, Q4.20 sample
   * - 0x21
     - OMEGA
     - RO
     - 0
     - 23:0 signed common frequency, LSB 2^-28 sample per sample beat
   * - 0x28 to 0x2F
     - SIGMA_i
     - RO
     - 0
     - 23:0 signed skew of lane i, Q4.20 sample
   * - 0x30 to 0x37
     - LANE_SLIPS_i
     - RO
     - 0
     - 7:0 signed net lane slips s_i, +1 for a skip and -1 for a repeat,
       wrapping. s_i changes on the sample beat that applies the update,
       which can come after SIGMA_i and COMMON_SLIPS have changed. A rate
       change clears it to 0.
   * - 0x38
     - COMMON_SLIPS
     - RO
     - 0
     - 15:0 common repeats, 31:16 common skips, each wrapping

Every other top address gives status 5. The reset values of LOCK and of the
gains are those that the specification derives for the loop.

A write of 1 to an OVERFLOW or LOCK_LOST bit clears it and a write of 0 leaves
it. The reset value of STATUS assumes that all lanes are enabled, as CTRL
resets them. Release 1.3 and earlier have no LOCK_LOST and answer address 0x06
with status 5.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C41_0001
     -
   * - 0x01
     - CTRL
     - RW
     - 0
     - 1:0 TED_SHIFT, added to the lane's fixed detector shift
   * - 0x02
     - INDEX
     - RO
     - 0x0000_00FF
     - 7:0 wr_index, the index of the last symbol written
   * - 0x03
     - PHASE
     - RO
     - 0
     - 23:0 signed phase, Q4.20 sample
   * - 0x04
     - TED
     - RO
     - 0
     - 23:0 signed, the last ted_error
   * - 0x05
     - SYMBOLS
     - RO
     - 0
     - 31:0 symbols made since the lane's reset, wrapping
   * - 0x06
     - SLIPS
     - RO
     - 0
     - 15:0 repeats, 31:16 skips applied by the lane, each wrapping. A
       scheduled skip that the lane takes on a loaded beat is not counted.

Lane addresses above 0x06 give status 5. Both the global reset and the lane's
own reset (CTRL.lane_reset) return every lane register to its reset value.

Timing loop
-----------

Every 64 sample beats, counted from the end of the core reset, the top sends a
dump to every lane that is enabled and out of reset. Each lane answers with its
detector sum e_i, and the top updates its states once. A dump that no lane
answers, because every lane is disabled or in reset, makes no update, and every
state holds.

A lane is in the reduction while it is enabled, out of reset and not
restarting, and the reduction takes that membership at the dump alone. A lane
stopped by a CTRL write accepted after the dump's 64th sample beat is therefore
in that update with its e_i, as if it were still enabled, and a write accepted
at or before that beat keeps it out. A lane outside the reduction enters with
e_i = 0 and its SIGMA_i is frozen. All arithmetic is two's complement, and
``>>>`` is an arithmetic shift::

    E       = sum of e_i                                   (27 bits)
    theta  <- theta + (omega >>> 2) - ((k_theta * E) >>> 12)
    omega  <- omega - ((k_omega * E) >>> 12)
    sigma_i <- sigma_i - ((k_sigma_i * e_i) >>> 12) + ((k_c * E) >>> 12)

Lane i is then sent the phase theta + sigma_i (saturated to Q4.20) and the
frequency omega. A positive e_i means that the lane samples late. The first
sample beat at the new phase, the one that applies the update, is the first
sample beat accepted 9 or more cycles after the dump's 64th sample beat. With
sample beats in every cycle it is the ninth sample beat after the 64th, whatever
slips the update carries.

After the core reset and after a rate change the loop holds for the first 18
updates in which a lane is in the reduction. In those updates every SIGMA_i
keeps its value, because no k_sigma_i or k_c term is applied, and no lane slip
is decided. No lane counts towards lock during the hold (Lock and restart).
The first eight updates probe the common detector, and OMEGA keeps its value
through them. THETA holds, but each lane is sent THETA + SIGMA_i + 0.5 sample
after the first three, and in the seventh THETA steps towards the lanes'
common timing by 0, 0.25, 0.5, 0.75 or 1.0 sample, as E of the third, fourth,
sixth and seventh updates gives it (Specification, Update). A lane that joins
or leaves the reduction during the probe starts the hold again. In the last
ten updates of the hold THETA and OMEGA follow their equations. From the 19th
such update on the equations apply in full.

Once in lock, every lane whose symbols reach the input as its SKEW_i says
carries the common symbol, whatever the common timing of the signal and
whatever the timing of the signal after a rate change, provided that the
lanes' timings lie within 0.9 sample of each other (Specification, Update).

A slip is a whole symbol. With h from SLIP, theta above 1.0 + h gives a common
repeat and theta is reduced by 2.0, and theta below -(1.0 + h) gives a common
skip and theta is increased by 2.0. Each sigma_i gives lane slips to lane i by
the same rule. A lane never takes two slips in one update. A lane slip in the
same direction as a common slip of the same update waits for the next update.
Opposite slips cancel and neither reaches the lane, though both states still
change by 2.0 and s_i still changes. A common skip reaches each lane as a
scheduled skip that the lane takes some symbols later (Deskew). While lane i's
skip waits, a lane skip of lane i waits and a lane repeat acts at once, and no
common slip is decided until every lane has taken its skip and W has
reached K.

At the output a common repeat removes one data beat (an empty cycle), and a
common skip drops one common symbol on every lane and sets m_axis_tuser bit 1
on the next data beat. A slot that a lane skip or a scheduled skip passed over
is void whenever it is read, also after a SKEW_i write, until the lane writes
that address again.

Deskew
------

The top keeps the common write index W and the common read index R from its own
count of sample beats and of the common slips it commands. Each output data
beat reads lane i at address (R + c_i) mod 128. A lane's own index already
follows its slips, because a repeat holds it and a skip steps it by 2, so s_i
does not enter the read address. The specification derives the write-to-read
distance, which keeps every read on a symbol already written and not yet
overwritten, and keeps a read and a write of one memory address out of the same
cycle, for any c_i - s_i from -62 to 61. Skews c_i from -60 to 60 leave room
for 3 net lane slips in all.

A common skip drops common symbol K = W + 72 on every lane, with W taken on
the sample beat that applies the update. Lane i is sent ph_slip 11 with
ph_skip_index X_i = (K + c_i) mod 256, and passes over that index of its own,
which holds common symbol K. X_i takes the SKEW_i in force when the update is
decided. R steps by 2 over K, which m_axis_tuser bit 1 flags on the next data
beat, and while the skews stay unchanged no lane shows a void from it. W steps
by 2 on the applying beat.

The top also compares each lane's wr_index with the index it expects and sets
that lane's OVERFLOW bit on a mismatch. The expected index is W + s_i, less 1
from the applying beat of a common skip until the lane has passed over its
target. The comparison is made only while the lane is in the reduction.

Lock and restart
----------------

sb_lock[i] rises once lane i is in the reduction and abs(e_i) has been below
the LOCK threshold for LOCK[19:16] consecutive dumps. It falls once abs(e_i)
has been at or above the threshold for as many consecutive dumps, and at once
when the lane is disabled, reset or restarted, or the rate changes. A count of
0 in LOCK[19:16] acts as 1, and a write to LOCK does not restart the counts of
consecutive dumps. STATUS.lock shows the same bits.

STATUS.lock is a live value, so a lane that leaves lock and locks again
between two reads is not seen there. LOCK_LOST keeps such losses. Bit i is set
in two ways:

* A dump that holds lane i in its reduction ends its lock, because abs(e_i)
  stayed at or above the threshold for LOCK[19:16] consecutive dumps, also
  after a write to LOCK. The bit is set one clk_core cycle after the dump
  clears the lock. A lane stopped by a CTRL write accepted after the dump's
  64th sample beat sets its bit in that same cycle, although its sb_lock
  already fell at the stop.
* The rate changed. Every lane that was in lock then sets its bit on the
  second clk_core edge after the edge on which sb_rate_ack changes, because
  its output stops and it must acquire again.

A CTRL write that disables or resets a lane in lock sets no bit by itself, and
only a dump that holds the lane in its reduction can still set it. A restart
sets no bit either, since the lane is not in lock while it restarts. The bits
stay set until a write of 1 clears them, through lane resets, disables and
restarts. Only the global reset clears LOCK_LOST without a write.

A lane restarts when the core reset ends, when its own reset ends, when it is
enabled again and when the rate changes. From that event through the 256th
sample beat accepted after it, the lane is restarting. Its slots are void, it
is out of the reduction and its lock is clear. Early in that span the top
loads the lane's index, so that the lane's next symbols line up with the
common index, and the lane rewrites its whole deskew memory. A scheduled skip
applied after the load waits and is taken at its target. The output beat of
the 257th sample beat is therefore the first in which the lane's slots can be
valid. A new event during a restart starts the span again. STATUS.restart[i] is
set while the lane is restarting, disabled or in reset. Lock counting starts
with the first dump after the restart ends, and after the core reset or a rate
change not before the first update after the loop's hold (Timing loop). A lane
whose restart ends with the 64th sample beat of a dump is in that dump's
reduction, and outside the hold its lock count starts there.

A restart leaves SIGMA_i, LANE_SLIPS_i and every lane register except INDEX as
they are, except that a rate change clears SIGMA_i and LANE_SLIPS_i (Rate
change). A lane that restarts while its scheduled skip waits comes back
aligned: the top loads the index that follows the skip, and the lane takes
the skip on the loaded beat, or has lost it to its own reset.

Rate change
-----------

sb_rate_sel is asynchronous. The block takes it through a two-register
synchronizer on clk_core and compares it with sb_rate_ack, the rate that
clk_core carries. A difference while no switch is in progress is a request,
and the switch then runs in the following steps.

1. s_axis_tready falls at the next clk_core edge, which is the third after the
   change of sb_rate_sel, or the fourth where the synchronizer's first
   register resolves late. The beat transferred on that edge is the last one
   before the switch.
2. clk_core stays on the old clock for a drain of 16 cycles, so that every
   output beat and reply already due leaves on the old clock. m_axis_tvalid is
   0 from the end of the drain until s_axis_tready rises again.
3. A clk_core register then moves the rate mux to the new rate. The mux closes
   the clock it leaves and then opens the other, each on its own clock, so
   clk_core stops low for a few cycles of both clocks and never carries a high
   or low phase shorter than clk_a's.
4. sb_rate_ack changes no later than the fourth clk_core cycle after the first
   edge of the new clock. In that cycle the top clears every lock, sets OMEGA,
   every SIGMA_i and every LANE_SLIPS_i to 0, and starts a restart of every
   enabled lane. THETA keeps its value, so the common symbol index runs on
   through the switch. Configuration registers, COMMON_SLIPS, the lanes' SLIPS
   registers and the dump count keep their values.
5. s_axis_tready rises 32 cycles after the change of sb_rate_ack (the settle
   time). The first output beat after the switch is the one of the first beat
   transferred after that rise.

The stream ports are timed against the PLL output that clk_core carries, so
both neighbours run on the old output until sb_rate_ack changes and must run
on the new one when s_axis_tready rises. Within the settle time neither stream
transfers anything. The block ignores its stream inputs until s_axis_tready
rises, so they may change at any time meanwhile. Both clk_a and clk_b must run
from the request until sb_rate_ack has changed.

sb_rate_sel may change at any time, except from the release of rst_n until
s_axis_tready has risen (Resets). A change made during a switch, up to the
rise of s_axis_tready, is taken once the switch is complete, and it can cause a
second switch. Neither switch makes a glitch.

With sample beats in every cycle from the rise of s_axis_tready, every enabled
lane is back in lock within 4,000 clk_core cycles of the last change of
sb_rate_sel. For a request withdrawn during its switch that is the withdrawal.
The whole switch is part of that span: the request, the drain, the change of
clock and the settle time, since the lanes restart at the change of
sb_rate_ack and see their first sample 32 cycles later.

Test mode and scan
------------------

test_mode is static. When it rises, the test mux moves clk_core from the rate
mux to scan_clk without a glitch, and every reset is held released. The tester
must give 4 scan_clk cycles after test_mode rises before it raises scan_en.
scan_en high shifts every chain and opens every lane and register-bank clock
gate. The gates of the two clock muxes have their test enables tied low. With
scan_en low and test_mode high, a scan_clk edge is a capture cycle.

While scan_en is high, every register in a chain shifts, and the outputs
that registers drive, sb_lock among them, show the chains' data. They carry
no meaning from the first shift cycle until rst_n has acted.

When test_mode falls, the scan side of the test mux is cleared at once and
clk_core returns to the rate mux. The state left by a scan test has no
meaning, so rst_n must be applied before functional operation resumes.

scan_in[4i+3:4i] and scan_out[4i+3:4i] are lane i's four chains and bits 35 to
32 the top's. The chains are stitched in the layout. In the RTL, scan_out is
tied low and the chain inputs are left unused.

Resets
------

rst_n is asserted asynchronously in every clock domain and released by a
synchronizer in each domain, on that domain's clock. While it is low both sides
of the rate mux are closed, so clk_core stops without a short phase, and the
ports are held at their reset values without a clock. rst_n therefore needs no
clock and no minimum width beyond the cells' own. While the core logic is in
reset the rate mux follows sb_rate_sel itself, so after rst_n rises clk_core
starts on the clock that sb_rate_sel selects, which must then run. The
clk_core select register takes over on the fourth clk_core edge after the core
reset ends, with no change of select while sb_rate_sel is steady. sb_rate_sel
must not change from the release of rst_n until s_axis_tready has risen,
because until the handover the select is sb_rate_sel itself, and the rate mux
needs its select steady for a few cycles of the slower clock after each change.
A domain whose clock does not run stays in reset until it does.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Domain
     - Logic
     - While in reset
     - After release
   * - clk_core
     - The whole top, and through the lanes' rst_n every lane
     - clk_core is stopped. s_axis_tready is low and no beat is accepted.
       m_axis_tvalid, m_axis_tuser, m_axis_tlast, sb_lock and sb_rate_ack
       are 0.
     - The lanes stay in reset for the first few clk_core cycles, so that
       their synchronous reset sees clock edges, and s_axis_tready rises once
       they are out of it, on the tenth clk_core edge after clk_core starts.
       With sb_rate_sel low that is the 17th or 18th rising edge of clk_a
       after rst_n rises.
       The first beat offered with tready high is accepted and handled as at
       any other time, and every register holds its reset value. Every
       enabled lane restarts.
   * - clk_a
     - Rate mux, side A
     - Side A is closed.
     - Side A opens if sb_rate_sel is low, and the mux then follows
       sb_rate_sel.
   * - clk_b
     - Rate mux, side B
     - Side B is closed.
     - Side B opens if sb_rate_sel is high, and the mux then follows
       sb_rate_sel. A switch to rate B waits for this release.
   * - scan_clk
     - Test mux, scan side
     - The scan side is closed.
     - The scan side opens only with test_mode high.

A reset released with sb_rate_sel high starts clk_core on clk_b. sb_rate_ack
then rises from 0 on the fourth clk_core edge, the 12th rising edge of clk_b
after rst_n rises, which counts as a rate change. s_axis_tready rises 32
cycles after it, on the 44th rising edge of clk_b, as after a switch. All requests in flight when rst_n falls are dropped without a reply.
In test mode rst_n has no effect.

A lane's own reset is CTRL.lane_reset[i]. While it is set, the lane's clock
runs, its registers are held at their reset values, its slots are void, it is
out of the reduction and its lock is clear. Requests to its space are refused
with status 6, the top sends it no samples, loop updates or reads, and no
lane port takes a transfer. A request to the lane in the beat right after the
write that clears lane_reset[i] is answered normally and sees the reset
values, unless the reset still waits (below). The lane's restart counts from
that write, or from the end of a reset that had to wait.

A reset or a stop through CTRL reaches the lane once it has answered the
requests and the dump already sent to it, and until then the top keeps the
lane's clock running and its reset released. A reset that waits is kept until
it has acted, even where lane_reset[i] is cleared meanwhile. Until that reset
is over the lane counts as in reset, so requests to it are refused with status
6, and it then restarts with every lane register at its reset value.

Clearing CTRL.lane_enable[i] stops the lane's clock. The lane keeps its state,
its slots are void, it is out of the reduction, its lock is clear, and its
requests are refused with status 6. When the bit is set again, the next
request is answered with the state from before the stop, and the lane's
restart counts from the write that set it. lane_reset takes precedence over lane_enable, and a
lane whose reset ends while it is disabled stays stopped in its reset state.

Lane ports
----------

Every lane port is registered inside the lane, with only buffers between pin
and register, except the clocks, test_mode, scan_en and the scan ports. All
lane signals are on clk_lane, except the deskew read on clk_core. clk_lane is
clk_core gated at the top by lane_enable[i] OR lane_reset[i] with scan_en as
test enable, so both arrive in phase. Each port is budgeted 40% of the period
inside the lane and 60% at the top. Latencies count cycles from the lane's
input pins to its output pins.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Width
     - Behaviour
   * - clk_lane
     - in
     - 1
     - Lane logic and the memory's write clock
   * - clk_core
     - in
     - 1
     - The memory's read clock and the read-side registers
   * - rst_n
     - in
     - 1
     - Synchronous, active low, registered like the other ports. The lane's
       registers take their reset values on every edge while it is low.
   * - smp_valid, smp_data
     - in
     - 1, 64
     - One symbol, sample j at bits 16j+15 to 16j. A cycle without
       smp_valid pauses the sample path.
   * - cfg_valid, cfg_write, cfg_addr, cfg_wdata
     - in
     - 1, 1, 8, 32
     - One request per cycle at most
   * - cfg_rvalid, cfg_rdata
     - out
     - 1, 32
     - Exactly 3 cycles after cfg_valid, one answer for every request. A read
       returns the register, a write its new value, an unknown address 0.
   * - ted_dump
     - in
     - 1
     - One-cycle pulse every 64 sample beats. The sample of the cycle in
       which the lane acts on it starts the new sum.
   * - ted_valid, ted_error
     - out
     - 1, 24
     - 2 cycles after ted_dump, the finished sum, signed and saturating,
       shifted right by the lane's fixed shift plus TED_SHIFT
   * - ph_valid, ph_phase, ph_freq, ph_slip
     - in
     - 1, 24, 24, 2
     - Phase Q4.20, frequency with LSB 2^-28 sample per sample, slip 00
       none, 01 repeat, 10 skip, 11 scheduled skip. The update takes effect
       with the first sample at the pins in the cycle of ph_valid or later. A
       second ph_valid before then replaces the first.
   * - ph_skip_index
     - in
     - 8
     - Target of a scheduled skip, taken with ph_valid and ph_slip 11. Until
       the skip is taken every phase that the lane loads is 2.0 samples
       lower. The sample beat that would make the symbol of this index makes
       the next one instead, with the phase raised by 2.0 and the index
       advanced by 2. A repeat on that beat moves the skip to the next beat,
       an index load takes it on the loaded beat, and the lane's reset clears
       it.
   * - ix_load, ix_value
     - in
     - 1, 8
     - The symbol made from the first sample at the pins in the cycle of
       ix_load or later carries index ix_value, and the count goes on from
       it.
   * - wr_index
     - out
     - 8
     - Index of the last symbol written, from the cycle after the write,
       and 0xFF after reset
   * - rd_en, rd_addr
     - in
     - 1, 7
     - Deskew read, on clk_core
   * - rd_data
     - out
     - 64
     - 3 cycles after rd_en, on clk_core. Holds while rd_en is low.
   * - test_mode, scan_en
     - in
     - 1, 1
     - As at the top
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - Chain ends

The lane's index counts symbols mod 256. It steps by 1 for each symbol made, by
2 over a skip (scheduled or not) and by 0 on a repeat, and each symbol is
written at address index mod 128. From ted_valid to the new phase registered at
every interpolator the loop takes 11 cycles, against 14 allowed.

Requests that meet
------------------

Configuration and sample beats take effect in the order in which they are
accepted. A write is seen by every later beat, and a read sees every earlier
write. Changes made by the hardware follow one rule: a read samples its
register at one clock edge between the request beat and its reply, and a
change made on that same edge is not seen. A read never returns part of one
value and part of another. A testbench that does not model the pipeline
accepts either value where a change falls between the request beat and its
reply.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two packets back to back
     - The second header may follow the first packet's tlast beat in the next
       cycle. Each packet is handled as if alone.
   * - A packet interleaved with sample beats or idle cycles
     - Allowed. The samples are processed as usual and each reply still
       leaves L cycles after its request beat.
   * - A read and a write of one address
     - Not possible within one packet. Across packets the order of the beats
       decides, so a read after a write returns the written value.
   * - A write of 1 to an OVERFLOW bit in the cycle in which a new mismatch
       sets it
     - The mismatch wins and the bit stays set. The write's reply shows it
       set.
   * - A write of 1 to a LOCK_LOST bit in the cycle in which a new loss of
       lock sets it
     - The loss wins and the bit stays set. The write's reply shows it set.
   * - A read of THETA, OMEGA, SIGMA_i, LANE_SLIPS_i, COMMON_SLIPS, STATUS,
       OVERFLOW or LOCK_LOST while the hardware updates it
     - The value before or after the update, by the edge rule above. A read
       sampled on the edge that sets a LOCK_LOST bit returns it clear, and
       the next read returns it set.
   * - A CTRL write that disables or resets lane i while it is in lock
     - sb_lock[i] falls, and the write sets no LOCK_LOST bit. A write
       accepted after a dump's 64th sample beat leaves the lane in that
       dump's update, and LOCK_LOST[i] is set if that dump ends its lock.
   * - A rate switch with lanes in lock
     - LOCK_LOST is set for every lane that was in lock when sb_rate_ack
       changed, and for no other lane.
   * - A read of a lane register (INDEX, PHASE, TED, SYMBOLS, SLIPS) while
       the lane updates it
     - The same rule, at the lane's sampling edge
   * - Several registers read in one packet
     - Each word is sampled on its own edge. A packet is not a snapshot and
       may span a loop update.
   * - A write to a gain, SLIP or LOCK near a loop update
     - Each update reads each register once, and reads K_THETA, K_OMEGA,
       K_C and every K_SIGMA_i in the cycle of its first multiplier stage
       (Specification, Timing loop). The update next to the write uses the
       old or the new value of each, never a mix, and every later update the
       new one. A packet that writes several gains may span one update.
   * - A write to SKEW_i while reads of lane i are in flight
     - Reads already issued complete at the old address. The first output
       data beat with the new skew is the one of the first sample beat
       accepted after the write. Lane i's data steps by the change, and the
       write voids no slot.
   * - A CTRL write that resets or disables lane i while a request to lane
       i is in flight
     - The request completes with status 0 and the lane's answer, because
       the top holds the lane's clock and reset until the lane has answered
       its earlier requests and the dump already sent to it.
   * - A request to lane i after a CTRL write that resets or disables it
     - Refused with status 6, also within the same packet
   * - A request to lane i in the beat after a CTRL write that enables it or
       releases its reset
     - Answered normally, unless a reset that waits for the lane's answers
       has not acted yet (status 6, Resets)
   * - lane_reset[i] set and cleared again in consecutive beats
     - The lane is reset once, every lane register returns to its reset
       value, and it restarts, also where the reset waits for the lane's
       answers (Resets).
   * - A CTRL write that disables a lane in the cycle in which its restart
       ends
     - The write wins. The lane is out of the reduction and restarts when
       enabled again.
   * - A packet that spans a rate switch
     - Allowed. Each beat transferred before s_axis_tready falls gets its
       reply on the old clock, and the packet goes on with the first beat
       after s_axis_tready rises. A read of OMEGA, SIGMA_i or LANE_SLIPS_i
       near the change of sb_rate_ack follows the edge rule.
   * - A beat offered while s_axis_tready is low for a switch
     - Not transferred, whatever clock drives the inputs
   * - Requests while s_axis_tvalid is low for long stretches
     - Replies still leave L cycles after their request beats, and lanes
       answer because their clocks run. Without sample beats there are no
       dumps, so the loop states, the lock and the slip counts hold.
   * - A request in the first cycle after a reset ends
     - Answered normally, with reset values. After the global reset
       LOCK_LOST reads 0. After a lane's own reset it keeps every bit.
   * - rst_n falling with requests in flight
     - They are dropped without replies, and the output is empty from the
       next clk_core edge on.
   * - The reply queue
     - It cannot overflow, because every reply leaves in the gap that its own
       request beat made.
   * - A phase update that reaches a lane in a cycle without a sample
     - Held and applied with the next sample
   * - A common slip and a lane slip in the same update
     - As in Timing loop. The lane takes at most one.
   * - A write to SKEW_i while a common skip waits
     - Lane i keeps the target that it was sent, so it drops the symbol of
       the old skew. Its data steps by the change as for any skew write,
       and the slot it passed over is void when it is read.
   * - sb_rate_sel changing during a switch
     - Taken after the switch in progress completes, once s_axis_tready has
       risen. It can cause a second switch, also without a glitch.
   * - rst_n falling during a rate switch
     - The reset wins. Both sides close, the mux follows sb_rate_sel while the
       core logic is in reset, and after the release clk_core starts on the
       clock that sb_rate_sel selects.
