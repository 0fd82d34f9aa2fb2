source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_dont_use $repair_dont_use

# global routes, with room kept on the lower layers for the band's local wiring
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build/reports/7_congestion.rpt -verbose

# repair on the global routes' parasitics
estimate_parasitics -global_routing
run_hook crosstalk
run_hook groute_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_incremental.rpt
estimate_parasitics -global_routing

report_stage 7_groute
save_stage 7_groute
