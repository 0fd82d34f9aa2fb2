source [file join [file dirname [info script]] flow.sdc]

# Synthesis sees no switching neighbours, which took 32 ps from the Kalman filter's paths in the flat
# coupled timing of the first layouts at g1125. It aims that much further on clk_a than the layout.
set_clock_uncertainty -setup 60 [get_clocks clk_a]
