source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage 7_groute

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/8_route_drc.rpt]
detailed_route {*}$route_options

report_stage 8_route
save_stage 8_route
