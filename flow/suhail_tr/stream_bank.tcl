# The cells from a port to its register: an input's walk follows single loads through buffers, and an
# output's goes back through drivers, taking the shortest way to a register through one gate's inputs,
# so that an output gated with the reset keeps its data register. Empty where no register lies within three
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

proc output_cells {net depth {gates 1}} {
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
    return [list $inst]
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $inputs] > 1} {
    if {$gates == 0} {
      return {}
    }
    incr gates -1
  }
  set best {}
  foreach iterm $inputs {
    set path [output_cells [$iterm getNet] [expr {$depth - 1}] $gates]
    if {[llength $path] && (![llength $best] || [llength $path] < [llength $best])} {
      set best $path
    }
  }
  if {![llength $best]} {
    return {}
  }
  concat [list $inst] $best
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
