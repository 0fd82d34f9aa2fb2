source flow/common.tcl
source flow/suhail_tr/settings.tcl
set view $::env(VIEW)
set handoff $::env(HANDOFF)

if {$view eq "lef"} {
  read_kit ss
  read_db $build/10_finish.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  exit
}

# each mode's constraints as the routed block reads them, with the arrivals at the port registers
# resolved to plain numbers
if {[string match func_* $view] || $view eq "shift"} {
  read_kit ss
  read_db $build/10_finish.odb
  set ::clock_tree_built 1
  read_sdc constraints/suhail_tr/$view.sdc
  set_wires
  read_spef $build/10_finish.spef
  write_sdc -digits 4 $handoff/${design}_$view.sdc
  exit
}

# One corner a session, or every view would get the slow corner's clock-to-output. The constraints
# leave out the input drivers, whose delay would else be counted into every arc.
read_kit $view
read_db $build/10_finish.odb
set ::clock_tree_built 1
set ::bare_inputs 1
read_sdc constraints/suhail_tr/func_a.sdc
set_wires
read_spef $build/10_finish.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
