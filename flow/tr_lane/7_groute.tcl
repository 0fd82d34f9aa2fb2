source flow/common.tcl
source flow/tr_lane/settings.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_dont_use $repair_dont_use

# global routes, then repair on their parasitics
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
run_hook crosstalk
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_incremental.rpt
estimate_parasitics -global_routing

report_stage 7_groute
save_stage 7_groute
