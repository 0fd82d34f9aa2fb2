source flow/common.tcl
source flow/tr_lane/settings.tcl
set ::clock_tree_built 1
load_stage 8_route
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# timing on extracted wires
read_extracted $build/9_eco_before.spef
report_stage 9_eco_before

# The last setup, hold and slew misses are mended on the routed database: the changed cells are
# placed, their nets routed again and the rest of the wiring kept.
run_hook eco
read_extracted $build/9_eco.spef

report_stage 9_eco
save_stage 9_eco
