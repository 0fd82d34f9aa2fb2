source [file join [file dirname [info script]] clocks.sdc]

# functional mode: test_mode and scan_en held low
set_case_analysis 0 [get_ports test_mode]
# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]

# the rate mux holds clk_a
set_case_analysis 0 [get_pins u_rate_mux.u_gate_0.u_cell/ENA]
# the rate mux passes clk_b
set_case_analysis 1 [get_pins u_rate_mux.u_gate_1.u_cell/ENA]
# the test mux passes the rate mux's output
set_case_analysis 1 [get_pins u_test_mux.u_gate_0.u_cell/ENA]
# the test mux holds scan_clk
set_case_analysis 0 [get_pins u_test_mux.u_gate_1.u_cell/ENA]

set port_clock clk_b
set input_budget {30 600}
set output_budget {-20 535}
source [file join [file dirname [info script]] interface.sdc]
source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] synchronizers.sdc]
source [file join [file dirname [info script]] derates.sdc]
