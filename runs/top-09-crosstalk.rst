top-09: coupled timing of both levels
=====================================

Sign-off times both levels on extracted parasitics without switching
neighbours, and release 1.1 left crosstalk unanalysed. make check-crosstalk
now times the flat block of make check-flat a second time, with the layout
tool counting what switching neighbours do to edges on the coupling
capacitance of both levels' SPEF files (tools/hooks/crosstalk.tcl). The
timing windows of the neighbours decide which of them count.

On the release 1.1 layouts, the coupled run failed func_a at SS, and met
every other mode and corner::

  FAIL func_a SS coupled setup WNS -111.8 ps (quiet 23.5), hold WNS 15.8 ps (quiet 20.2), TNS -21898.2 ps, 997 failing setup ends
  ok   func_a FF coupled setup WNS 229.0 ps (quiet 278.4), hold WNS 3.3 ps (quiet 7.4), TNS 0.0 ps, 0 failing setup ends

The worst path ran from u_kalman.coupling_correction[28] to
u_kalman.sigma[162], through four repair buffers on long wires in the band
(crosstalk_setup_paths.txt of the flat run).

Fix
---

Both levels now call the crosstalk hook after global routing, before the
repair on global routes. The setting is kept in the database, so the
detailed route and the ECO repair on extracted wires see coupled timing too.
The placement, the clock tree and everything before global routing are
unchanged.

With that alone, 14,133 of the top's 47,339 cells were SLVT after its
repairs (29.9% against the specification's 25%, make check-vt). The top's repairs from global
routing on now size with LVT and RVT cells only (flow/suhail_tr/settings.tcl,
repair_dont_use). The lane stays at 20.3%.

=============================================  ===============  ===============  ===============
flat block, make check-flat and                release 1.1      coupled repair   coupled repair,
check-crosstalk                                                                  no SLVT at top
=============================================  ===============  ===============  ===============
func_a SS, quiet setup WNS                     +23.5 ps         +38.1 ps         +38.1 ps
func_a SS, coupled setup WNS                   -111.8 ps        +15.2 ps         +15.0 ps
func_a SS, coupled setup TNS                   -21,898 ps       0                0
func_b SS, coupled setup WNS                   +159.8 ps        +224.2 ps        +229.8 ps
shift SS, coupled setup WNS                    +104.4 ps        +358.6 ps        +344.3 ps
FF, quiet hold WNS                             +7.4 ps          +9.3 ps          +10.5 ps
FF, coupled hold WNS                           +3.2 ps          +5.1 ps          +5.7 ps
SLVT share, top                                12.7%            29.9%            8.2%
SLVT share, lane                               15.9%            20.3%            20.3%
=============================================  ===============  ===============  ===============

The worst coupled setup path of the flat block now lies inside a lane. A
one-off probe with the same setting on the top alone, timed against the
lane's abstract on the top's SPEF and not kept in the project, missed coupled
setup by 6.9 ps on one path, scan_in[16] into lane 4's scan_in[0] in func_a,
which ends at the abstract's setup arc of 93.8 ps for scan_in. The flat run
times that path through the lane's own netlist and meets it.

The top's global routes overflow more than before: 1,404 tracks on 1,329
gcell edges after the repair on global routes, against 1,024 on 992 for
release 1.1. In the congestion report it all lies in the band under the
lower row (y under 50 um), on horizontal edges, as before. Detailed routing
ends with no violation at both levels, as before. The top's cell area (sign-off
placement) rose from 5,938 to 6,417 um2 and its power with the lanes from
220.6 to 223.1 mW.

What was not checked
--------------------

The layout tool's own reports at finish time the top against the lane's
abstract on its quick extraction, which prices most nets' coupling as ground
and counts the coupling factor on their share of wire. They show setup
misses of up to 168 ps under the crosstalk setting (10_finish report), which
the SPEF of the same layout does not give. The figures above come from the
SPEF. Neither sign-off nor this check looks for glitches that neighbours put
on quiet nets, and the layout tool's cures against them stay off at the top
(top-05).
