source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage eco_1_patch

# only the nets without wires are new work, but the router checks the whole block
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_2_route_drc.rpt

report_stage eco_2_route
save_stage eco_2_route
