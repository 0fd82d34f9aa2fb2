source flow/common.tcl
source flow/tr_lane/settings.tcl
set ::clock_tree_built 1
load_stage 9_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# fill, supplies and checks
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/10_finish_drc.rpt

# hand-off netlist and parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $build/10_finish.spef
write_verilog $build/10_finish.v
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage 10_finish
report_clock_latency -digits 1 > $build/reports/10_finish_clocks.txt

save_stage 10_finish
if {![run_hook gds]} {
  error "no step writes the GDS"
}
