source [file join [file dirname [info script]] clocks.sdc]
set_clock_uncertainty -setup 28 [get_clocks clk_a]

# Synthesis and layout see all three sources through both muxes, with test_mode, scan_en and the mux gates left
# free, so that functional and shift paths are built and repaired in one pass. The sources exclude each other behind
# the muxes; the sign-off modes time the mux crossings themselves.
set_clock_groups -logically_exclusive -group clk_a -group clk_b -group scan_clk

# Inputs are repaired with a minimum delay of 0 ps rather than 30, outputs against 45 ps of hold rather
# than 20, and outputs against 410 ps of setup rather than 375. Timed flat with the lanes' netlists, the
# ports count from a lane register near the mean of both levels, whose clock lies some 25 ps beyond
# the top's registers at the fast corner and some 20 ps before them at the slow one; the input
# registers at the east end of the bank sit on the tree's latest leaves.
set port_clock clk_a
set input_budget {0 425}
set output_budget {-45 410}
source [file join [file dirname [info script]] interface.sdc]

# shift timing of the scan ports and the shift enable
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 2000 -add_delay [concat $scan_inputs [get_ports scan_en]]
set_input_delay {*}$shift_outside -min 30 -add_delay [concat $scan_inputs [get_ports scan_en]]
set_output_delay {*}$shift_outside -max 2000 -add_delay $scan_outputs
set_output_delay {*}$shift_outside -min -20 -add_delay $scan_outputs

source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] synchronizers.sdc]

# test_mode is static in every mode
set_max_delay -ignore_clock_latency 941 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

source [file join [file dirname [info script]] derates.sdc]
