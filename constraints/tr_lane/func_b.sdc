set period 1333.333
set setup_uncertainty 40
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# functional mode: scan and test logic held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/tr_lane/ports.sdc
