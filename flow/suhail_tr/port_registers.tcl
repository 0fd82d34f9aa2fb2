# The register behind each stream, sideband and top scan port on the routed layout, and the farthest of
# each port group from its pin.
#
# The placement's walk (stream_bank.tcl) stops within three cells. After hold repair an output's data
# path holds several buffers more than its reset and test gating, so a walk that takes the shortest way
# through the output's last gate can end at the core's reset synchronizer. Here, at a gate with several
# inputs, the walk follows the input whose net has the fewest loads: the reset and test nets fan out to
# every gated output, and a data register's path reaches the gate alone. An equal count goes to the
# shorter path.

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [$net getBTermCount]}
}

# {cells loads}: the cells from NET back to its register, and the loads on the chosen input of the
# gate on the way (0 with no such gate); {} where no register lies within DEPTH cells
proc data_path {net depth {gates 1}} {
  if {$depth == 0 || $net eq "NULL"} {
    return {}
  }
  set drivers [lmap iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} {
    return {}
  }
  set inst [[lindex $drivers 0] getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list [list $inst] 0]
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set iterm
  }]
  set gate [expr {[llength $inputs] > 1}]
  if {$gate} {
    if {$gates == 0} {
      return {}
    }
    incr gates -1
  }
  set best {}
  foreach iterm $inputs {
    set path [data_path [$iterm getNet] [expr {$depth - 1}] $gates]
    if {![llength $path]} continue
    lassign $path cells loads
    if {$gate} {
      set loads [net_loads [$iterm getNet]]
    }
    if {![llength $best] || $loads < [lindex $best 1] ||
        ($loads == [lindex $best 1] && [llength $cells] < [llength [lindex $best 0]])} {
      set best [list $cells $loads]
    }
  }
  if {![llength $best]} {
    return {}
  }
  list [concat [list $inst] [lindex $best 0]] [lindex $best 1]
}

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
