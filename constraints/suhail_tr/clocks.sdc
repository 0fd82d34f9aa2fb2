# clk_a's period is the speed grade's (GRADE in the environment)
source [file join [file dirname [info script]] .. grades.tcl]
create_clock -name clk_a -period $clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 1333.333 [get_ports clk_b]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
