source [file join [file dirname [info script]] clocks.sdc]

# shift: test_mode held high, scan_en timed as a scan input
set_case_analysis 1 [get_ports test_mode]

# the test mux passes scan_clk and holds the rate mux's output
set_case_analysis 0 [get_pins u_test_mux.u_gate_0.u_cell/ENA]
# the test mux's scan side is open
set_case_analysis 1 [get_pins u_test_mux.u_gate_1.u_cell/ENA]

set port_clock scan_clk
set input_budget {30 2000}
set output_budget {-20 2000}
source [file join [file dirname [info script]] interface.sdc]
set_input_delay {*}$outside -max $input_max [get_ports scan_en]
set_input_delay {*}$outside -min $input_min [get_ports scan_en]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] synchronizers.sdc]
source [file join [file dirname [info script]] derates.sdc]
