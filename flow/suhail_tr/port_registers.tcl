# The register behind each stream, sideband and top scan port on the routed layout, and the farthest of
# each port group from its pin.
#
# The walk is the placement's (stream_bank.tcl), with a deeper limit once repair has added buffers.

# the register behind a port, or {} where there is none within DEPTH cells
proc port_register {bterm depth} {
  if {[$bterm getIoType] eq "INPUT"} {
    return [lindex [port_cells $bterm $depth] end]
  }
  lindex [lindex [data_path [$bterm getNet] $depth] 0] end
}

# writes the farthest register of each port group to FILE and the log, then each port's register and
# distance to FILE; fails where a port of a group has no register within DEPTH cells
proc report_port_registers {file depth} {
  set farthest [dict create]
  set missing {}
  set lines {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set group [port_group [$bterm getName]]
    if {$group eq ""} continue
    set register [port_register $bterm $depth]
    if {$register eq ""} {
      lappend missing [$bterm getName]
      continue
    }
    set distance [register_distance $bterm $register]
    lappend lines [format "%-16s %-20s %7.2f um  %s" $group [$bterm getName] $distance [$register getName]]
    if {![dict exists $farthest $group] || $distance > [lindex [dict get $farthest $group] 0]} {
      dict set farthest $group [list $distance [$bterm getName] [$register getName]]
    }
  }
  set report [open $file w]
  dict for {group worst} $farthest {
    set line [format "ports: %-16s farthest register %.2f um from its pin %s (%s)" $group {*}$worst]
    puts $line
    puts $report $line
  }
  foreach name $missing {
    set line "ports: no register within $depth cells of $name"
    puts $line
    puts $report $line
  }
  puts $report ""
  puts $report [join $lines \n]
  close $report
  if {[llength $missing]} {
    error "[llength $missing] ports have no register within $depth cells"
  }
}
