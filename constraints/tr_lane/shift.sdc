set period 5000
set setup_uncertainty 40
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# shift mode: chains shift and every reset is held released
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/tr_lane/ports.sdc
