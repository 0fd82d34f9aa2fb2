set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set grade $::env(GRADE)
set flat $::env(HANDOFF_FLAT)
set platform $::env(PLATFORM_DIR)
set run $::env(HANDOFF_CHECK)/liberty_${mode}_${grade}_$corner
set library [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff/suhail_tr_${mode}_[string tolower $corner].lib"}]
file delete $run.txt

proc fail {message} {
  puts "FAIL liberty $::mode $::grade $::corner: $message"
  exit 1
}

foreach file [list $library $flat/ports.txt] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# the flat run's reference register and its clock's early and late arrival
set stream [open $flat/ports.txt]
set words [split [string trim [read $stream]]]
close $stream
if {[lrange $words 0 1] ne [list $mode $corner] || [llength $words] % 2} {
  fail "$flat/ports.txt is not a $mode $corner run"
}
set reference [dict create {*}[lrange $words 2 end]]
foreach key {early_ps late_ps} {
  if {![dict exists $reference $key]} {
    fail "$flat/ports.txt gives no $key"
  }
}

# the block's timing model, and the kit's buffers that drive the inputs in the constraints
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*] 0]
read_liberty $library
set cells [get_lib_cells -quiet [file rootname [file tail $library]]/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "suhail_tr"} {
  fail "$library holds [llength $cells] cells, expected suhail_tr alone"
}

# a context of one instance, each port named after the block's pin
set ports [dict create]
set bits [dict create]
foreach pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bits $bus $bit
    dict set ports $bus [get_property $pin direction]
  } elseif {[regexp {^\w+$} $name]} {
    dict set ports $name [get_property $pin direction]
  }
}
set stream [open $run.v w]
puts $stream "module suhail_tr_context ([join [dict keys $ports] {, }]);"
dict for {name direction} $ports {
  set range [expr {[dict exists $bits $name] ? "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] " : ""}]
  puts $stream "  $direction $range$name;"
}
puts $stream "  suhail_tr u_block ([join [lmap name [dict keys $ports] { string cat .$name ( $name ) }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $run.v
link_design suhail_tr_context

# The mode's clocks, cases, port groups, budgets and port constraints, taken from its own files: the
# lines that name ports and clocks alone, the settings first. Each budget then counts from the flat
# run's reference register as the timer takes a reference pin, its late arrival for a setup launch
# and a hold capture, its early arrival for a hold launch and a setup capture.
source constraints/suhail_tr/clocks.sdc
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk_a -group clk_b -group scan_clk
set lines {}
foreach file [list constraints/suhail_tr/$mode.sdc constraints/suhail_tr/interface.sdc] {
  set stream [open $file]
  lappend lines {*}[lmap line [split [read $stream] \n] { string trim $line }]
  close $stream
}
foreach line $lines {
  if {[regexp {^(set (port_clock|input_budget|output_budget|(stream|sideband|scan)_(inputs|outputs)) |lassign )} $line]} {
    eval $line
  }
}
set outside [list -clock $port_clock]
set input_max [expr {$input_max + [dict get $reference late_ps]}]
set input_min [expr {$input_min + [dict get $reference early_ps]}]
set output_max [expr {$output_max - [dict get $reference early_ps]}]
set output_min [expr {$output_min - [dict get $reference late_ps]}]
foreach line $lines {
  if {[regexp {^(set_clock_uncertainty|set_case_analysis \S+ \[get_ports|set_load|set_driving_cell|set_false_path -from \$scan_inputs$|set_(input|output)_delay \{\*\}\$outside )} $line]} {
    eval $line
  }
}

# the same figures as the flat run's, on the ports with budgets
set budget_inputs [concat $stream_inputs $scan_inputs]
if {$mode eq "shift"} {
  lappend budget_inputs {*}[get_ports scan_en]
}
set budget_outputs [concat $stream_outputs $sideband_outputs $scan_outputs]

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
proc timed_ports {side ports} {
  llength [lmap port $ports { expr {[llength [find_timing_paths -path_delay max $side $port]] ? $port : [continue]} }]
}

foreach {delay side ports} [list max -from $budget_inputs min -from $budget_inputs max -to $budget_outputs min -to $budget_outputs] {
  report_checks -path_delay $delay $side $ports -format full_clock_expanded >> ${run}_paths.txt
}
set stream [open $run.txt w]
puts $stream [format "%s %s %s library %s period_ps %.3f input_setup_ps %s input_hold_ps %s output_setup_ps %s output_hold_ps %s timed_inputs %d timed_outputs %d" \
  $mode $grade $corner [file tail $library] [get_property [get_clocks $port_clock] period] \
  [worst max -from $budget_inputs] [worst min -from $budget_inputs] [worst max -to $budget_outputs] [worst min -to $budget_outputs] \
  [timed_ports -from $budget_inputs] [timed_ports -to $budget_outputs]]
close $stream
