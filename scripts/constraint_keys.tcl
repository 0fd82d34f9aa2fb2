# Each constraint command that a session runs is recorded as atomic keys (one port, one clock pair,
# one pin each), so that two readings of a mode compare line by line however the commands were
# grouped. Source it before read_sdc; a later command on the same slot replaces the earlier one.

namespace eval constraint_keys {
  variable slots [dict create]
  variable delays [dict create]
  variable flags {
    -add -add_delay -allow_paths -asynchronous -cell_check -cell_delay -clock_fall -combinational -data
    -dont_scale -early -end -fall -hold -ignore_clock_latency -invert -late -logically_exclusive -max -min
    -net_delay -network_latency_included -no_design_rule -physically_exclusive -pin_load -reset_path -rise
    -setup -source -source_latency_included -start -subtract_pin_load -wire_load -clock
  }
}

proc constraint_keys::number {value} {
  if {[string is double -strict $value]} {
    set text [format %.4f $value]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text in {"" "-0"} ? "0" : $text}]
  }
  return $value
}

# objects as type:name, lists flattened; a bare name is looked up as the timer does, clocks first
proc constraint_keys::names {objects} {
  set names {}
  foreach item $objects {
    if {[sta::is_object $item]} {
      lappend names "[string tolower [sta::object_type $item]]:[get_full_name $item]"
    } elseif {[llength $item] > 1} {
      lappend names {*}[names $item]
    } else {
      set found {}
      foreach lookup {get_clocks get_ports get_pins get_cells get_nets} {
        set found [$lookup -quiet $item]
        if {[llength $found]} break
      }
      lappend names {*}[expr {[llength $found] ? [names $found] : [list $item]}]
    }
  }
  return [lsort -unique $names]
}

# options of one call: a dict of option to value (lists for repeated ones) and the positional words
proc constraint_keys::parse {command words} {
  variable flags
  set options [dict create]
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string match -* $word] && ![string is double -strict $word]} {
      # -clock and -source take a value except on set_timing_derate and set_clock_latency
      set flag [expr {$word in $flags}]
      if {$word eq "-clock"} {
        set flag [expr {$command eq "set_timing_derate"}]
      } elseif {$word eq "-source"} {
        set flag [expr {$command eq "set_clock_latency"}]
      }
      if {$flag} {
        dict set options $word 1
      } else {
        incr index
        dict lappend options $word [lindex $words $index]
      }
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

proc constraint_keys::option {options name {default ""}} {
  if {[dict exists $options $name]} {
    return [dict get $options $name]
  }
  return $default
}

proc constraint_keys::chosen {options choices {all ""}} {
  set picked [lmap choice $choices { expr {[dict exists $options -$choice] ? $choice : [continue]} }]
  if {![llength $picked]} {
    return [expr {$all eq "" ? $choices : $all}]
  }
  return $picked
}

proc constraint_keys::store {slot value} {
  variable slots
  dict set slots $slot [number $value]
}

proc constraint_keys::record {command words} {
  variable delays
  lassign [parse $command $words] options positional
  switch -- $command {
    create_clock {
      set sources [names $positional]
      set name [option $options -name [lindex [split [lindex $sources 0] :] 1]]
      set waveform [lmap edge [join [option $options -waveform]] { number $edge }]
      store "clock $name" "period [number [join [option $options -period]]] waveform {$waveform} sources {$sources}"
    }
    create_generated_clock {
      set name [join [option $options -name]]
      set described {}
      foreach key [lsort [dict keys $options]] {
        if {$key eq "-name"} continue
        lappend described $key [names [dict get $options $key]]
      }
      store "generated_clock $name" "$described targets {[names $positional]}"
    }
    set_propagated_clock {
      foreach object [names $positional] {
        store "propagated $object" 1
      }
    }
    set_case_analysis {
      lassign $positional value objects
      set value [dict get {0 0 1 1 zero 0 one 1 rise rise rising rise fall fall falling fall} $value]
      foreach object [names $objects] {
        store "case $object" $value
      }
    }
    set_input_delay - set_output_delay {
      lassign $positional delay ports
      set kind [string range $command 4 end]
      set clock [names [option $options -clock]]
      set reference [names [option $options -reference_pin]]
      set edge [expr {[dict exists $options -clock_fall] ? "fall" : "rise"}]
      set latency [lmap flag {-network_latency_included -source_latency_included} { expr {[dict exists $options $flag] ? $flag : [continue]} }]
      foreach port [names $ports] {
        foreach side [chosen $options {min max}] {
          foreach transition [chosen $options {rise fall}] {
            set prefix "$kind $port $side $transition"
            set slot "clock {$clock} edge $edge reference {$reference} $latency"
            if {![dict exists $options -add_delay] || ![dict exists $delays $prefix]} {
              dict set delays $prefix [dict create]
            }
            dict set delays $prefix $slot [number $delay]
          }
        }
      }
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set value [expr {$command eq "set_false_path" ? "" : [lindex $positional 0]}]
      set sides [chosen $options {setup hold} both]
      set froms {}
      foreach key {-from -rise_from -fall_from} {
        foreach object [names [option $options $key]] {
          lappend froms "[string trimleft $key -] $object"
        }
      }
      set tos {}
      foreach key {-to -rise_to -fall_to} {
        foreach object [names [option $options $key]] {
          lappend tos "[string trimleft $key -] $object"
        }
      }
      set throughs [lmap through [option $options -through] { list [names $through] }]
      set extras [lmap flag {-ignore_clock_latency -start -end -rise -fall -reset_path} { expr {[dict exists $options $flag] ? $flag : [continue]} }]
      foreach side $sides {
        foreach from [expr {[llength $froms] ? $froms : "{from *}"}] {
          foreach to [expr {[llength $tos] ? $tos : "{to *}"}] {
            store "exception [string range $command 4 end] $side {$from} through {$throughs} {$to} $extras" $value
          }
        }
      }
    }
    set_clock_groups {
      set kind [chosen $options {logically_exclusive physically_exclusive asynchronous} none]
      set groups [lmap group [option $options -group] { names $group }]
      foreach first $groups {
        foreach second $groups {
          if {$first eq $second} continue
          foreach a $first {
            foreach b $second {
              store "clock_groups $kind [lsort [list $a $b]]" [dict exists $options -allow_paths]
            }
          }
        }
      }
    }
    set_timing_derate {
      lassign $positional value objects
      set objects [expr {[llength $objects] ? [names $objects] : "design"}]
      foreach timing [chosen $options {early late}] {
        foreach type [chosen $options {cell_delay cell_check net_delay} default] {
          foreach path [chosen $options {clock data} both] {
            foreach transition [chosen $options {rise fall} both] {
              foreach object $objects {
                store "derate $timing $type $path $transition $object" $value
              }
            }
          }
        }
      }
    }
    set_clock_uncertainty {
      lassign $positional value objects
      set between [concat [names [option $options -from]] [names [option $options -to]]]
      foreach side [chosen $options {setup hold}] {
        foreach object [concat [names $objects] [expr {[llength $between] ? [list "between {$between}"] : ""}]] {
          store "uncertainty $side $object" $value
        }
      }
    }
    set_load {
      lassign $positional value objects
      set type [chosen $options {pin_load wire_load} pin_load]
      foreach object [names $objects] {
        foreach side [chosen $options {min max}] {
          store "load $object $side $type" $value
        }
      }
    }
    set_driving_cell {
      set cell [join [option $options -lib_cell]]
      set pin [join [option $options -pin]]
      set rise [number [join [option $options -input_transition_rise 0]]]
      set fall [number [join [option $options -input_transition_fall 0]]]
      foreach port [names $positional] {
        foreach side [chosen $options {min max}] {
          foreach transition [chosen $options {rise fall}] {
            store "driving_cell $port $side $transition" "$cell $pin $rise $fall"
          }
        }
      }
    }
    default {
      set numbers [lmap word $positional { expr {[string is double -strict $word] ? [number $word] : [continue]} }]
      set objects [names [lmap word $positional { expr {[string is double -strict $word] ? [continue] : $word} }]]
      store "[string range $command 4 end] [lsort [dict keys $options]] {$objects}" $numbers
    }
  }
}

proc constraint_keys::lines {} {
  variable slots
  variable delays
  set lines [lmap {slot value} $slots { string cat $slot " = " $value }]
  dict for {prefix found} $delays {
    dict for {slot value} $found {
      lappend lines "$prefix $slot = $value"
    }
  }
  return [lsort $lines]
}

proc constraint_keys::write {file} {
  set stream [open $file w]
  puts $stream [join [lines] \n]
  close $stream
}

# key lines grouped by the kind of constraint
proc constraint_keys::kinds {lines} {
  set counts [dict create clocks 0 generated_clocks 0 case_analysis 0 port_delays 0 exceptions 0 derates 0 other 0]
  foreach line $lines {
    switch -glob -- $line {
      "clock *" { dict incr counts clocks }
      "generated_clock *" { dict incr counts generated_clocks }
      "case *" { dict incr counts case_analysis }
      "input_delay *" - "output_delay *" { dict incr counts port_delays }
      "exception *" - "clock_groups *" { dict incr counts exceptions }
      "derate *" { dict incr counts derates }
      default { dict incr counts other }
    }
  }
  return $counts
}

foreach command {
  create_clock create_generated_clock set_propagated_clock set_case_analysis set_input_delay set_output_delay
  set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_timing_derate
  set_clock_uncertainty set_clock_latency set_clock_transition set_load set_driving_cell set_input_transition
  set_disable_timing set_sense set_clock_sense set_logic_zero set_logic_one set_logic_dc set_max_transition
  set_max_capacitance set_max_fanout set_min_pulse_width set_data_check set_clock_gating_check
  set_max_time_borrow set_ideal_network set_ideal_latency set_ideal_transition
} {
  if {[info commands ::constraint_keys::real_$command] ne "" || [info commands ::$command] eq ""} continue
  rename ::$command ::constraint_keys::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::constraint_keys::real_COMMAND {*}$args]]
    ::constraint_keys::record COMMAND $args
    return $result
  }]
}
