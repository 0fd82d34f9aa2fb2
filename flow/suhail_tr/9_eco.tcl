source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage 8_route
set_dont_use $repair_dont_use
source flow/suhail_tr/vt_swap.tcl

# repair on extracted wires
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
run_hook eco
source flow/suhail_tr/port_hold.tcl

report_stage 9_eco
save_stage 9_eco
