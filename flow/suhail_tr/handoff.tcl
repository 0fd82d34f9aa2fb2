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

# Each mode's constraints as the routed block reads them, at the grade in GRADE. A view named after
# its grade (func_a_g1125) holds that grade's constraints. The port budgets count from the register
# that at_mean_arrival picks by its routed clock arrival, so the parasitics come before the SDC.
set grade $::env(GRADE)
set mode [regsub "_$grade\$" $view ""]
if {$mode in {func_a func_b shift}} {
  read_kit ss
  read_db $build/10_finish.odb
  set_wires
  read_spef $build/10_finish.spef
  set ::clock_tree_built 1
  source scripts/constraint_keys.tcl
  read_sdc constraints/suhail_tr/$mode.sdc
  file mkdir $build/handoff
  constraint_keys::write $build/handoff/${design}_$view.keys

  set sdc $handoff/${design}_$view.sdc
  write_sdc -digits 4 $sdc
  set stream [open $sdc]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream

  # The SDC carries no unit of its own, and its numbers are in the kit's ps and fF. set_units makes
  # a session with other units warn at the first line rather than read 941 ps as 941 ns.
  set at [lsearch -exact $lines "current_design $design"]
  if {$at < 0} {
    error "write_sdc wrote no current_design line to $sdc"
  }
  set added [list "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"]
  if {$mode eq "func_a"} {
    lappend added "# clk_a at speed grade $grade"
  }
  set stream [open $sdc w]
  puts $stream [join [linsert $lines [expr {$at + 1}] {*}$added] \n]
  close $stream
  exit
}

# Timing models, one mode and one corner a session (func_b_ff): with several corners loaded the
# fast view gets the slow corner's clock-to-output. The constraints leave out the input drivers,
# whose delay would else be counted into every arc.
if {![regexp {^(func_a|func_b|shift)_(ss|tt|ff)$} $view -> mode corner]} {
  error "VIEW $view is neither a mode at grade $grade nor a mode at a corner"
}
read_kit $corner
read_db $build/10_finish.odb
set_wires
read_spef $build/10_finish.spef
set ::clock_tree_built 1
set ::bare_inputs 1
read_sdc constraints/suhail_tr/$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view -cell_name $design $handoff/${design}_$view.lib
