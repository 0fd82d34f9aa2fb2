source flow/common.tcl
source flow/tr_lane/settings.tcl
set ::clock_tree_built 1
load_stage 8_route
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# timing on extracted wires
read_extracted $build/9_eco_before.spef
report_stage 9_eco_before

# The last setup, hold and slew misses are mended on the routed database: the changed cells are
# placed, their nets routed again and the rest of the wiring kept.
if {![run_hook eco]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/9_eco_drc.rpt
}
read_extracted $build/9_eco.spef

report_stage 9_eco
save_stage 9_eco
