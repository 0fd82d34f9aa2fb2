# clk_a's period at the speed grade (GRADE in the environment): the lane's clocks are branches of its tree
source constraints/grades.tcl
set period $clk_a_period
set setup_uncertainty 28
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# The layout times func_a with scan_en free, so that the shift paths get their hold repair too.
# test_mode is static in every mode and only releases the resets in shift, so it is held off here.
set_case_analysis 0 [get_ports test_mode]

source constraints/tr_lane/ports.sdc
