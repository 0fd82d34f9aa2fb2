set period 1333.333
set setup_uncertainty 40
set hold_uncertainty 8
source constraints/tr_lane/clocks.sdc

# functional mode: scan and test logic held off
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/tr_lane/ports.sdc

# With scan_en at 0 the scan flops select D, so scan_in reaches no register. The timer still times
# their SI arcs, which carry no condition in the kit's Liberty. make check-equivalence proves, with
# scan_en at 0, that the netlist equals the RTL, which reads no scan_in.
set_false_path -from [get_ports {scan_in[*]}]
