source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage 9_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# fill, supplies and checks
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $build/reports/10_antenna.rpt
detailed_route -check_only -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/10_finish_drc.rpt

# the register behind each port group's pins, and the farthest from its pin
source flow/suhail_tr/stream_bank.tcl
source flow/suhail_tr/port_registers.tcl
report_port_registers $build/reports/10_port_registers.txt 12

# hand-off netlist and parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $build/10_finish.spef
write_verilog $build/10_finish.v
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage 10_finish
report_clock_latency -include_internal_latency -digits 1 > $build/reports/10_finish_clocks.txt

save_stage 10_finish
