set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_CHECK)/${mode}_$corner.txt
set platform $::env(PLATFORM_DIR)
set view [string tolower $corner]
file delete $out

proc fail {message} {
  puts "FAIL $::mode $::corner: $message"
  exit 1
}

set sdc $handoff/suhail_tr_$mode.sdc
set views [list $handoff/suhail_tr.v $sdc $handoff/suhail_tr_$view.spef $handoff/tr_lane_$view.spef]
foreach file $views {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# the SDC stands alone: constraint commands only, nothing sourced and no file named
set stream [open $sdc]
set text [read $stream]
close $stream
set continued 0
set number 0
foreach line [split $text \n] {
  incr number
  # write_sdc puts the continuation right after a command without options (set_false_path\)
  set word [string trimright [lindex [split [string trim $line]] 0] \\]
  if {!$continued && $word ne "" && ![string match #* $word] &&
      ![regexp {^(set_[a-z_]+|create_clock|create_generated_clock|current_design|group_path)$} $word]} {
    fail "$sdc line $number runs $word, which is no constraint"
  }
  if {($continued || ![string match #* $word]) && [regexp {(^|\s)(/|\.\./|~)|\[(source|exec|open|file|glob|read_)} $line]} {
    fail "$sdc line $number names a file"
  }
  set continued [string match {*\\} $line]
}

# ports that a false path takes off timing as a whole, with no -to, -through or edge of its own
set false_ports {}
foreach command [split [string map {"\\\n" " "} $text] \n] {
  if {[lindex [split [string trim $command]] 0] ne "set_false_path"} continue
  if {[regexp -- {-(to|through|rise|fall|setup|hold)\M} $command]} continue
  foreach {-> names} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
    lappend false_ports {*}$names
  }
}

# the kit's cells and SRAM at the corner, then the block as one netlist across both levels
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $handoff/suhail_tr.v
link_design suhail_tr
set lanes [get_cells u_lane?]
if {[llength $lanes] != 8 || ![get_property [lindex $lanes 0] is_hierarchical]} {
  fail "suhail_tr.v gives [llength $lanes] lanes with their netlist, expected 8"
}

source scripts/constraint_keys.tcl
read_sdc $sdc

read_spef $handoff/suhail_tr_$view.spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $handoff/tr_lane_$view.spef
}

# a driver with no net, or whose net has no load, needs no parasitics
proc captured {name command} {
  set file $::env(HANDOFF_CHECK)/${::mode}_${::corner}_$name.txt
  {*}$command > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

set annotation [captured annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation count"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    incr unannotated
  }
}

# Every path that starts at an input or ends at an output goes to a group of its own, so that the
# paths between registers can be told apart from the port budgets.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]
set figures [dict create]
foreach delay {max min} {
  set worst [dict create all 1e30 inside 1e30 ports 1e30]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    set part [expr {[$end path_group_name] eq "ports" ? "ports" : "inside"}]
    dict set worst $part [expr {min([dict get $worst $part], $slack)}]
    dict set worst all [expr {min([dict get $worst all], $slack)}]
  }
  dict set figures $delay $worst
}

# Startpoints behind a pin. The timer's fan-in walk stops at a lane's boundary, so where an input pin's
# net is a lane port the walk goes on from that lane pin.
proc start_points {pin} {
  set starts [lmap start [get_fanin -to $pin -startpoints_only] { get_full_name $start }]
  foreach found [get_fanin -to $pin] {
    if {[get_property $found direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $found]
    if {$net eq ""} continue
    set boundary [get_pins -quiet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    if {$boundary ne "" && [get_full_name $boundary] ne [get_full_name $found]} {
      lappend starts {*}[lmap start [get_fanin -to $boundary -startpoints_only] { get_full_name $start }]
    }
  }
  lsort -unique $starts
}

# endpoints without a check, and those that only a path delay times
set report [captured unconstrained {check_setup -verbose -unconstrained_endpoints}]
set unconstrained {}
set delay_only {}
set excepted {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match *unconstrained* $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set timed [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
  set starts [expr {$pin eq "" ? {} : [start_points $pin]}]
  if {[llength $timed] && [get_property [lindex $timed 0] slack] < 1e29} {
    lappend delay_only $name
  } elseif {[llength $starts] && [llength [lmap start $starts { if {$start in $false_ports} continue; set start }]] == 0} {
    lappend excepted $name
  } else {
    lappend unconstrained $name
  }
}

set stream [open $out w]
puts $stream "mode $mode"
puts $stream "corner $corner"
foreach {delay name} {max setup min hold} {
  dict for {part slack} [dict get $figures $delay] {
    puts $stream [format "%s_%s %.2f" $name $part $slack]
  }
}
puts $stream "unconstrained [llength $unconstrained] [join $unconstrained]"
puts $stream "path_delay_only [llength $delay_only] [join $delay_only]"
puts $stream "false_path_only [llength $excepted] [join $excepted]"
puts $stream "unannotated $unannotated"
puts $stream "constraints [constraint_keys::kinds [constraint_keys::lines]]"
close $stream
constraint_keys::write $::env(HANDOFF_CHECK)/${mode}_$corner.keys
