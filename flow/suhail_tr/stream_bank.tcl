# The cells from a port to its register: an input's walk follows single loads through buffers, and an
# output's goes back through drivers and at most one gate. Empty where no register lies within three
# cells, or within DEPTH once repair has added buffers.
proc bank_cells {bterm {depth 3}} {
  if {[$bterm getIoType] eq "INPUT"} {
    return [input_cells [$bterm getNet] $depth]
  }
  output_cells [$bterm getNet] $depth
}

proc input_cells {net depth} {
  set cells {}
  while {[llength $cells] < $depth} {
    set next [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# loads of a register's outputs, counted through buffers and inverters
proc register_fanout {register} {
  set count 0
  foreach iterm [$register getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [tree_loads [$iterm getNet] 0]
    }
  }
  return $count
}

proc tree_loads {net level} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [lmap other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL" || ![$other isOutputSignal] || [$other getNet] eq "NULL"} continue
      set other
    }]
    set inputs [lmap other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL" || ![$other isInputSignal]} continue
      set other
    }]
    if {$level < 16 && [llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
      incr count [tree_loads [[lindex $outputs 0] getNet] [expr {$level + 1}]]
    } else {
      incr count
    }
  }
  return $count
}

# {cells fanout}: the cells from NET back to its register, and at the gate on the way the fanout of the
# chosen register (0 with no gate); {} where no register lies within DEPTH cells. At a gate the walk
# takes the register with the smallest fanout, then the shorter path, because the reset and test
# gating of an output comes from registers that reach every gated output and far more.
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
    lassign $path cells fanout
    if {$gate} {
      set fanout [register_fanout [lindex $cells end]]
    }
    if {![llength $best] || $fanout < [lindex $best 1] ||
        ($fanout == [lindex $best 1] && [llength $cells] < [llength [lindex $best 0]])} {
      set best [list $cells $fanout]
    }
  }
  if {![llength $best]} {
    return {}
  }
  list [concat [list $inst] [lindex $best 0]] [lindex $best 1]
}

proc output_cells {net depth} {
  lindex [data_path $net $depth] 0
}

# A synchronizer's other stage, where the bank register's only neighbour on that side is a register,
# perhaps behind an inverter: the first stage behind an output's register, the second ahead of an input's.
proc synchronizer_stage {register input} {
  set inst $register
  for {set hop 0} {$hop < 2} {incr hop} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {$input ? [$iterm isOutputSignal] : ($hop == 0 ? [[$iterm getMTerm] getName] eq "D" : [$iterm isInputSignal])} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getBTermCount]} {
      return {}
    }
    set others [lmap other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set other
    }]
    if {[llength $others] != 1} {
      return {}
    }
    set inst [[lindex $others 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return {}
    }
  }
  return {}
}

# port groups of the register-to-pin report
proc port_group {name} {
  if {[regexp {^s_axis_} $name]} { return "stream inputs" }
  if {[regexp {^(m_axis_|s_axis_tready)} $name]} { return "stream outputs" }
  if {[regexp {^sb_} $name]} { return "sideband" }
  if {[regexp {^scan_(in|out)\[(\d+)\]} $name -> direction chain] && $chain >= 32} { return "top scan chains" }
  return {}
}

proc register_distance {bterm register} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set box [$register getBBox]
  expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x, ([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $dbu}
}

# An input that also feeds logic still has its register where, behind its buffers, exactly one of its
# loads is sequential.
proc port_cells {bterm {depth 3}} {
  set cells [bank_cells $bterm $depth]
  if {[llength $cells] || [$bterm getIoType] ne "INPUT"} {
    return $cells
  }
  set net [$bterm getNet]
  set buffers {}
  while {[llength $buffers] < $depth} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set registers [lmap iterm $loads {
      if {![[[$iterm getInst] getMaster] isSequential]} continue
      $iterm getInst
    }]
    if {[llength $registers] == 1} {
      return [concat $buffers $registers]
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set inst [[lindex $loads 0] getInst]
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}
