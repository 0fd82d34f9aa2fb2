# The cells from a stream port to its register: the walk follows single loads (inputs) or the driver
# (outputs) through buffers until it meets a register, and returns nothing if it meets none.
proc bank_cells {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  set cells {}
  while {[llength $cells] < 3} {
    set next [lmap iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      return $cells
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && ($input ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}
