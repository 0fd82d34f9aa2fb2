source flow/common.tcl
source flow/tr_lane/settings.tcl
set ::clock_tree_built 1
load_stage 9_eco

# fill, supplies and checks
filler_placement $fill_cells
global_connect
check_placement
drt::check_drc -output_file $build/reports/10_finish_drc.rpt

# hand-off netlist and parasitics
write_verilog $build/10_finish.v
read_extracted $build/10_finish.spef
report_stage 10_finish
report_clock_latency -digits 1 > $build/reports/10_finish_clocks.txt

save_stage 10_finish
run_hook gds
