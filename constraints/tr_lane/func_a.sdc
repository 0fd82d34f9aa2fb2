# clk_a's period at the speed grade (GRADE in the environment): the lane's clocks are branches of its tree
source constraints/grades.tcl
set period $clk_a_period
set setup_uncertainty 28
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# functional mode: scan and test logic held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/tr_lane/ports.sdc
