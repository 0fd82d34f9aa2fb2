top-04: sign-off timing of the routed top
=========================================

The routed top was timed by sign-off in func_a, func_b and shift at the slow, typical and fast
corners, on extracted parasitics, with the lanes by their Liberty views from the lane's own routed
database. Every setup and hold check passed, but the worst setup slack in func_a was a crossing:

::

  Startpoint: u_rate_mux.u_sync_1.data_out$_DFF_PP0_ (clocked by clk_b)
  Endpoint: u_rate_ack_sync.stage_1$_DFF_PP0_ (clocked by clk_a)
     hold15318/Y ... hold33781/Y   (22 hold buffers)
                                        0.9323   data arrival time
                              0.9410    0.9410   max_delay
                                        0.0102   slack (MET)

The layout's constraints time clk_a, clk_b and scan_clk as exclusive behind the muxes, so the rate
mux's clk_b enable and the acknowledge synchronizer in clk_core were one clock to them, with the
capture end some 430 ps later behind both muxes and the tree. Hold repair filled the synchronizer's
input with 840 ps of buffers, which the crossing's bound of one clk_a period then barely held. In
func_b the sign-off constraints see the same path on one clock. The synchronizer's first stage now
keeps only the crossing's bound in every mode and in the layout's constraints, without a hold
check.

====================  ==============  ==============
worst slack (ps)      before          after
====================  ==============  ==============
func_a SS setup       10.2            19.2
func_b SS setup       283.5           236.5
shift SS setup        10.2            710.2
hold, every mode, FF  11.9            11.3
====================  ==============  ==============

The figures after the change come from the layout with the widened grid of top-03, so the data
paths differ too. The worst setup path is now inside the Kalman filter, from ``u_kalman.sigma[169]``
to ``u_kalman.sigma[183]``. The lanes are timed by their views as given, not flat; flat timing across
both levels is the project's own check and has not been run on this layout.
