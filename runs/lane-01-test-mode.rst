lane-01: test_mode timed as data
================================

The first placement of the full lane RTL (25,066 cells, 3,735 registers after synthesis) missed
setup by 102 ps before the clock tree, with ideal clocks. Every failing path began at the
``test_mode`` input port. The lane's reset is ``!reset_n_q && !test_mode``, and synthesis folds it
into the arithmetic of the accumulators, so the port's budget of 60% of the period at the top left
nothing for the adders behind it::

  Startpoint: test_mode (input port clocked by clk_lane)
  Endpoint: u_ted.total[33]$_DFFE_PP_
                      564.7  564.7 ^ input external delay
                            991.1   data arrival time
                           -102.0   slack (VIOLATED)

The layout's constraints had left both test inputs free, so that the scan shift paths would get
their hold repair. Only ``scan_en`` needs that. ``test_mode`` is static in every mode and only holds
the resets released in shift, so the layout's constraints now hold it at 0, as the functional modes
do, and synthesis was run again on the same constraints.

========================  ==========  ==========
Placed lane (5_scan)      before      after
========================  ==========  ==========
setup WNS, ideal clocks   -102.0 ps   -14.2 ps
setup TNS                 -9244 ps    -81 ps
hold WNS                  -5.0 ps     -8.0 ps
utilization               60%         60%
========================  ==========  ==========

The remaining miss was a ripple of full adders in the band-edge filters of ``u_ted``, which the
repair behind the clock tree closed.
