top-10: the top laid out from RTL with LOCK_LOST
================================================

Release 1.5 takes the RTL, bench and model of release 1.4 as the design's own
sources, so the top is laid out from RTL that holds LOCK_LOST by the ordinary
flow, and the functional ECO of release 1.4 leaves the build. The lane's
sources and flow did not change, and its rebuilt layout gives release
1.3's sign-off figures to the last digit. Sign-off counts
27,689 cells from the top's synthesis, as for the ECO's patched RTL in
release 1.4, and every stage of the top ran as before.

First layout
------------

Sign-off's own timing of the top was not run on it. The flat block met
setup and hold without switching neighbours in every mode and corner (make
check-flat: +82.4 ps in func_a at SS at g1062 and +30.1 ps at g1125, hold
+10.4 ps at FF). With switching neighbours it missed twice (make
check-crosstalk)::

  FAIL func_a SS coupled setup WNS -17.4 ps (quiet 30.1), hold WNS 26.1 ps (quiet 28.4), TNS -17.4 ps, 1 failing setup ends
  FAIL shift FF coupled setup WNS 617.7 ps (quiet 716.3), hold WNS -0.8 ps (quiet 10.4), TNS 0.0 ps, 0 failing setup ends

The first is g1125 alone, the second both grades. The setup miss runs from
the core's reset synchronizer (u_reset_sync_core.stage_2) to m_axis_tuser[3].
The output bank clears its outputs with the core reset through one gate
each, and the routed repair had put four hold buffers (150 ps at SS) between
that gate and the pin, to hold the register's short path at FF against the
layout's 45 ps of output hold. The reset's path, long already, paid for them
as well. The hold miss ends at u_deskew_read.skip_index[55], a register
behind a clock gate, on the one full adder that follows
u_deskew_read.read_skew[55]. In shift the clock comes through the test
mux's scan side, which leaves less common path to credit than in func_a
(6.2 ps against 11.3 ps), so the same path meets hold in func_a by 1.3 ps.

The routed repair reaches neither end. Its quick extraction puts the Kalman
filter some 180 ps short (as for every release since top-09, where the SPEF
of the same layout meets it), and it ends its rounds with the rest
unchanged. Asked to close every end within reach though the worst stays out
of it, the repair gave the same rounds, and the finish report the same worst
slack and TNS (-180.8 ps and -132,210 ps). That try is not kept.

Fix
---

The repair stage now ends with a targeted ECO on the routed database
(flow/suhail_tr/9_eco.tcl). Each output port on its list has the hold
buffers behind its reset gate moved onto the gate's register input, where
they hold the register's path alone. Each short path on its list gets one
delay buffer at its start, on the branch of the start register's output that
feeds the path's last gate. The script finds the gate, its register input
and the branch by query, and stops with an error where the netlist does not
have that shape. Then the placement is legalized, the touched nets are
routed again incrementally and the detailed route ends with no violation.

The first form moved all four buffers, and sign-off's electrical check
failed it at both grades, since the port was then driven by the reset gate
itself::

  FAIL  electrical   18 of 19 items passed, 548 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tuser[3]

The buffer that drives the pin now stays, and the three behind it move (4
cells added, 8 nets rerouted). The flat figures below are the same for both
forms.

=========================================  ===============  ===============
flat block, make check-crosstalk           first layout     with the ECO
=========================================  ===============  ===============
g1125 func_a SS, coupled setup WNS         -17.4 ps         +3.3 ps
g1125 func_a SS, coupled setup TNS         -17.4 ps         0
g1062 func_a SS, coupled setup WNS         +35.5 ps         +57.2 ps
shift FF, coupled hold WNS                 -0.8 ps          +6.6 ps
func_a FF, coupled hold WNS                +1.3 ps          +7.3 ps
worst setup path at g1125 (coupled)        m_axis_tuser[3]  Kalman filter
=========================================  ===============  ===============

The worst coupled setup path at g1125 is again the Kalman filter's
(u_kalman.sum_high[1] to u_kalman.omega_correction[28]), where release 1.4
had +1.9 ps. The global route ends with an overflow of 243 tracks on 242
gcell edges before detailed routing, which ends with no violation.

The lists name instances of this layout, so a change of the top's RTL or
flow that renames them stops the stage, and the lists are then drawn again
from the flat check.
