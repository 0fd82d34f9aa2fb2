set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
file delete $out/sram_paths.txt

foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC FLAT_LANE_DERATES} {
  foreach path $::env($name) {
    if {![file isfile $path]} {
      puts "FAIL $mode $corner: $path is missing"
      exit 1
    }
  }
}

# views: kit cells of every Vt first, since the first Liberty sets the time unit
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# the top with each lane as its own netlist
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier suhail_tr
set lanes [get_cells u_lane?]
if {[llength $lanes] != 8} {
  puts "FAIL $mode $corner: [llength $lanes] lane instances, expected 8"
  exit 1
}

# constraints as the mode states them, behind a built tree
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

# The lane's sign-off derates its SRAM's typical-only view. The same lines are taken from the lane's
# clocks, so that the SRAM paths are timed flat as the lane times them.
set derates 0
foreach line [split [read [open $::env(FLAT_LANE_DERATES)]] \n] {
  if {[string match "set_timing_derate * \\\[get_lib_cells */fakeregfile_128x64\\\]" $line]} {
    eval $line
    incr derates
  }
}
if {$derates != 2} {
  puts "FAIL $mode $corner: $derates SRAM derates in $::env(FLAT_LANE_DERATES), expected early and late"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(FLAT_LANE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set annotation [split [read [open $out/annotation.txt]] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> count]} {
  puts "FAIL $mode $corner: no parasitic annotation count"
  exit 1
}

# a driver with no net, or whose net has no load, needs no parasitics
set unannotated 0
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    incr unannotated
  }
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
# the same split by where paths run: through a lane's pins, or from and to the top's ports
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.1f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}
set boundary [get_pins -of_objects $lanes]
set split {}
foreach delay {max min} {
  lappend split [worst $delay -through $boundary]
  lappend split [tcl::mathfunc::min {*}[lmap slack [list [worst $delay -from [all_inputs]] [worst $delay -to [all_outputs]]] {
    expr {$slack eq "none" ? 1e9 : $slack}
  }]]
}

# The port budgets count from the register that the mode's constraints name, whose clock pin ends
# $outside. Its early and late clock arrival go out with the worst slack from the budgeted inputs and
# to the outputs, and the number of those ports that are timed, against which make handoff-check
# times the block's timing models. A context around a model cannot share its clock paths with the
# reference register, so these figures are taken without clock reconvergence pessimism removal.
set reference [lindex $outside end]
if {[lindex $outside end-1] ne "-reference_pin"} {
  puts "FAIL $mode $corner: the port delays name no reference register ($outside)"
  exit 1
}
set budget_inputs [concat $stream_inputs $scan_inputs]
if {$mode eq "shift"} {
  lappend budget_inputs {*}[get_ports scan_en]
}
set budget_outputs [concat $stream_outputs $sideband_outputs $scan_outputs]
proc timed_ports {side ports} {
  llength [lmap port $ports { expr {[llength [find_timing_paths -path_delay max $side $port]] ? $port : [continue]} }]
}
set ::sta_crpr_enabled 0
set stream [open $out/ports.txt w]
puts $stream [format "%s %s reference %s early_ps %.2f late_ps %.2f input_setup_ps %s input_hold_ps %s output_setup_ps %s output_hold_ps %s timed_inputs %d timed_outputs %d" \
  $mode $corner [get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
  [worst max -from $budget_inputs] [worst min -from $budget_inputs] [worst max -to $budget_outputs] [worst min -to $budget_outputs] \
  [timed_ports -from $budget_inputs] [timed_ports -to $budget_outputs]]
close $stream
set ::sta_crpr_enabled 1

# worst paths out of and into the SRAMs
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
if {[llength $srams] != 8} {
  puts "FAIL $mode $corner: [llength $srams] SRAMs, expected 8"
  exit 1
}
set sram_slack {}
foreach {side delay} {-from max -from min -to max -to min} {
  lappend sram_slack [worst $delay $side $srams]
  report_checks -path_delay $delay $side $srams -format full_clock_expanded >> $out/sram_paths.txt
}
if {"none" in $sram_slack} {
  puts "FAIL $mode $corner: no timed path out of or into an SRAM ($sram_slack)"
  exit 1
}
set stream [open $out/sram_slack.txt w]
puts $stream [format "%s %s read_setup_ps %s read_hold_ps %s write_setup_ps %s write_hold_ps %s" $mode $corner {*}$sram_slack]
close $stream

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.txt
report_check_types -violators > $out/violators.txt

# clock arrival at every register and SRAM clock pin, and the registers on each lane port's paths
set sinks [all_registers -clock_pins]
foreach sram $srams {
  lappend sinks [get_pins [get_full_name $sram]/wclk] [get_pins [get_full_name $sram]/rclk]
}
set stream [open $out/clock_pins.txt w]
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {![llength $clocks]} {
    set clocks -
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $stream [format "%s %s %.2f %.2f %s" [get_full_name $pin] $cell \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [join $clocks ,]]
}
close $stream

set stream [open $out/clock_gates.txt w]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  puts $stream [get_full_name $gate]
}
close $stream

set stream [open $out/lane_ports.txt w]
foreach lane $lanes {
  set name [get_full_name $lane]
  foreach pin [get_pins $name/*] {
    if {[regexp {^(clk_lane|clk_core|test_mode|scan_en|scan_in|scan_out)} [get_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set top_side [get_fanin -to $pin -startpoints_only -flat]
      set lane_side [get_fanout -from $pin -endpoints_only -flat]
    } else {
      set top_side [get_fanout -from $pin -endpoints_only -flat]
      set lane_side [get_fanin -to $pin -startpoints_only -flat]
    }
    puts $stream "port [get_full_name $pin]"
    foreach end $top_side {
      puts $stream "top [get_full_name $end]"
    }
    foreach end $lane_side {
      puts $stream "lane [get_full_name $end]"
    }
  }
}
close $stream

# The same paths with switching neighbours counted on the coupling capacitance of both SPEF files,
# which the quiet figures above leave out. Worst setup and hold, and the setup ends that fail.
source flow/common.tcl
run_hook crosstalk
set coupled_setup [worst_slack -max]
set coupled_hold [worst_slack -min]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set stream [open $out/crosstalk.txt w]
puts $stream [format "%s %s quiet_setup_ps %.1f quiet_hold_ps %.1f coupled_setup_ps %.1f coupled_hold_ps %.1f coupled_tns_ps %.1f failing_setup_ends %d" \
  $mode $corner $setup $hold $coupled_setup $coupled_hold [total_negative_slack -max] $failing]
close $stream
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/crosstalk_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/crosstalk_hold_paths.txt

# slack last, since make takes it as the mark of a whole run
set stream [open $out/slack.txt w]
puts $stream [format "%s %s setup_wns_ps %.1f hold_wns_ps %.1f unannotated_nets %s lane_boundary_setup_ps %s port_setup_ps %s lane_boundary_hold_ps %s port_hold_ps %s" \
  $mode $corner $setup $hold $unannotated {*}$split]
close $stream
