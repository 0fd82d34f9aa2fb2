source flow/common.tcl
source flow/tr_lane/settings.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
  read_kit ss
  read_db $build/10_finish.odb
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  exit
}

# One corner a session, or every view would get the slow corner's clock-to-output. The constraints
# leave out the input drivers, whose delay would else be counted into every arc.
read_kit $view
read_db $build/10_finish.odb
set ::clock_tree_built 1
set ::bare_inputs 1
read_sdc $sdc
set_wires
read_extracted $build/${design}_$view.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $build/${design}_$view.lib
