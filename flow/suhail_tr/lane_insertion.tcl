# the lane's insertion on a clock pin: its max_clock_tree_path table at the pin's slew
proc insertion {library port slew} {
  set lines [split [read [open $library]] "\n"]
  set templates {}
  set template ""
  set state ""
  foreach line $lines {
    if {[regexp {lu_table_template *\( *"?([^")]+)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1 *\( *"([^"]*)"} $line -> index]} {
      dict set templates $template [split [string map {" " ""} $index] ,]
      set template ""
    }
    if {[regexp {^\s*pin *\( *"?([^")]+)} $line -> name]} {
      set state [expr {$name eq $port ? "pin" : ""}]
    } elseif {$state eq "pin" && [string match *max_clock_tree_path* $line]} {
      set state tree
    } elseif {$state eq "tree" && [regexp {cell_rise *\( *"?([^")]*)} $line -> table]} {
      set state values
    } elseif {$state eq "values" && [regexp {values *\( *"([^"]*)"} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {[llength $values] == 1 || ![dict exists $templates $table]} {
        return [lindex $values 0]
      }
      set index [dict get $templates $table]
      for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
      lassign [lrange $index [expr {$i - 1}] $i] x0 x1
      lassign [lrange $values [expr {$i - 1}] $i] y0 y1
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  return 0.0
}
