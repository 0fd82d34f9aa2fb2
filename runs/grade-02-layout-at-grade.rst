grade-02: both levels built at g1125
====================================

Both levels were synthesized and laid out against the constraints at g1125,
with the flows otherwise as at release 1.2. The constraints take clk_a's
period from constraints/grades.tcl, and the layout's grade is the fastest
one. Synthesis first read none of it: its SDC reader opens only the files
below the constraints' own folder, so the lane was built for area with no
clock at all (the synthesis log's SDC-002 warnings and "no path is timed").
The synthesis script now lets the constraints read constraints/. That run
is not kept.

Synthesized for 888.889 ps, the lane's Farrow interpolators get faster adders
and the lane meets the grade by 44.0 ps in sign-off, against -11.0 ps for the
release 1.2 lane. The flat block meets setup in func_a at SS by 40.1 ps, and
by 2.6 ps with switching neighbours counted.

==========================  ==================  ==================
g1125, func_a at SS         release 1.2         built at g1125
==========================  ==================  ==================
lane setup WNS (sign-off)   -11.0 ps            +44.0 ps
lane hold WNS (sign-off)    +11.1 ps            +11.7 ps
flat setup WNS, quiet       -14.2 ps            +40.1 ps
flat setup WNS, coupled     -40.1 ps            +2.6 ps
flat setup TNS, coupled     -49,709 ps          0
lane cells (synthesis)      25,700              25,812
lane power, workload        not measured        26.7 mW
SLVT share, lane            20.3%               27.1%
SLVT share, top             8.2%                13.1%
==========================  ==================  ==================

The lane's power at g1062 on the same layout is 25.3 mW (25.1 mW at release
1.2). Its whole sign-off failed at both grades on three checks:

- crossings: chain 3 of the lane now ends on u_read.rd_data[1], a clk_core
  register of the read side, and scan_out is timed against clk_lane::

    fail unlisted/func_a: 1 crossings with no [[crossing]] entry: u_read.rd_data[1] (clk_core) to scan_out[3] (clk_lane)

- faults: the fault all_slvt_lane needs make check-vt-lane to pass on the
  clean copy, and the lane's SLVT share was 27.1% against 25%. The repairs
  on global routes took the lane from 5,535 SLVT cells after the tree to
  7,649.
- record: runs/signoff.csv has no figures yet for the configurations of
  the grades.

The coupled slack of 2.6 ps is that of scan_in[9] into lane 2's first scan
register, and the next four paths are scan inputs into lanes too. They run
through weak buffers on long wires from the top's south edge into the lane,
and the lanes' registers arrive some 40 ps before the top's.
