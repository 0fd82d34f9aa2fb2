set period 941.176
set setup_uncertainty 28
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# functional mode: scan and test logic held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/tr_lane/ports.sdc
