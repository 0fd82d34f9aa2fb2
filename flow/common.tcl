# tool-specific steps stand in tools/hooks; a stage stops if the one it calls is missing
proc run_hook {name} {
  set hook $::env(FLOW_HOOKS)/$name.tcl
  if {![file exists $hook]} {
    error "hook $name is missing from $::env(FLOW_HOOKS)"
  }
  uplevel #0 [list source $hook]
}

proc read_kit {corners} {
  read_lef -tech $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef -library $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [dict get $::corner_libs $corner] $::macro_libs] {
      read_liberty {*}$options $lib
    }
  }
}

proc set_wires {} {
  source $::rc_script
  set_wire_rc -clock -layer $::clock_layer
  run_hook wires
}

# the previous stage's database with the layout's constraints
proc load_stage {stage {corners {}}} {
  if {![llength $corners]} {
    set corners $::layout_corners
  }
  read_kit $corners
  read_db $::build/$stage.odb
  read_sdc $::sdc
  set_wires
  set_dont_use $::dont_use_cells
}

proc save_stage {stage} {
  write_def $::build/$stage.def
  write_db $::build/$stage.odb.new
  file rename -force $::build/$stage.odb.new $::build/$stage.odb
}

proc report_stage {stage} {
  file mkdir $::build/reports
  set report $::build/reports/$stage.txt
  file delete $report
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_design_area}
    {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 5 -digits 1}
  } {
    tee -quiet -append -file $report $command
  }
}

# {width 0.12 pitch 5.4} as {-width 0.12 -pitch 5.4}
proc dict_options {settings} {
  concat {*}[lmap {key value} $settings { list -$key $value }]
}

# mean of the early and late rising arrival of a clock at a pin, in the session's time unit
proc clock_arrival {pin clock corner} {
  set text [with_output_to_variable report [list report_arrival -scene $corner -digits 3 [get_pins $pin]]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no rising arrival of $clock at $pin"
}

# parasitics of the routed wires, handed to the timer through a SPEF file
proc read_extracted {spef} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef $spef
}
