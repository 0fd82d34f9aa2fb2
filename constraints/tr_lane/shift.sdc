set period 5000
set setup_uncertainty 40
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# shift mode: every reset is held released, and scan_en is timed as a scan input
set_case_analysis 1 [get_ports test_mode]

source constraints/tr_lane/ports.sdc
