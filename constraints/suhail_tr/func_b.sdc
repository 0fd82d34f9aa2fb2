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

# With scan_en at 0 the scan flops select D, so scan_in reaches no register. The timer still times
# their SI arcs, which carry no condition in the kit's Liberty. make check-equivalence proves, with
# scan_en at 0, that both levels' netlists equal the RTL, which reads no scan_in.
set_false_path -from $scan_inputs

source [file join [file dirname [info script]] crossings.sdc]
source [file join [file dirname [info script]] asynchronous.sdc]
source [file join [file dirname [info script]] synchronizers.sdc]
source [file join [file dirname [info script]] derates.sdc]
