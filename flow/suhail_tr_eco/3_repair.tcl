source flow/common.tcl
source flow/suhail_tr/settings.tcl
set ::clock_tree_built 1
load_stage eco_2_route
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $signal_layers -] bottom_layer top_layer
read_extracted $build/eco_2_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fill goes, and the finish fills again
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}

# Repairs stay on the patch: every cell of the release is held and locked in place, so only the new
# cells and the nets that they drive can be sized or buffered.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match {u_registers.lock_lost*} $name] \
    || [string match {u_restart.lock_running*} $name]} continue
  if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
  lappend held $name
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# The new paths keep positive hold without a margin. A margin of 10 ps took 497 buffers on the first
# patch, and one of 0 still pads every narrow hold for coupling; -0.5 ps leaves that to sign-off.
repair_timing -hold -hold_margin -0.5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/9_eco_drc.rpt

foreach name $held {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the repair removed $name, a cell of the release"
  }
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}

extract_parasitics -ext_model_file $rc_rules
report_stage 9_eco
save_stage 9_eco
