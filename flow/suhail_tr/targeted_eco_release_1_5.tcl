# Targeted ECO of release 1.5's routed top, run at the end of 9_eco.tcl there (commit cd7fdd8). Its
# lists name instances of that layout alone, and later layouts do not source it.
# Targeted ECO on the routed database, for ends that the flat timing of both levels misses with
# switching neighbours and the repair above does not reach, since its quick extraction puts the Kalman
# filter far below them. Each output port below carries hold buffers behind the gate that clears it
# with the core reset, so the reset's long path pays for the register's short one. The buffers move
# onto the gate's register input, where they keep the hold of the register's path alone, all but the
# one that drives the pin, since a port must not meet logic without a buffer.
set eco_output_ports {m_axis_tuser[3]}

# A short path into a register behind a clock gate, timed in shift at FF, gets one delay buffer at
# its start, on the register output's branch to that path alone.
set eco_hold_paths {
  u_deskew_read.read_skew[55]$_SDFFE_PP0P_ u_deskew_read.skip_index[55]$_DFFE_PP_
}
set eco_delay_buffer BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
proc pin_of {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}
proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

global_route -start_incremental
set touched {}
set added {}

foreach port $eco_output_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "ECO: no port $port"
  }
  set driver [driver_of [$bterm getNet]]
  set chain {}
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend chain [$driver getInst]
    set driver [driver_of [[lindex [signal_inputs [$driver getInst]] 0] getNet]]
  }
  set gate [$driver getInst]
  set data_inputs {}
  foreach iterm [signal_inputs $gate] {
    lappend touched [$iterm getNet]
    if {[string match SDF* [[[[driver_of [$iterm getNet]] getInst] getMaster] getName]]} {
      lappend data_inputs $iterm
    }
  }
  if {[llength $chain] < 2 || [llength $data_inputs] != 1 || [llength [signal_inputs $gate]] != 2} {
    error "ECO: $port is not driven through buffers by a two-input gate with one register input"
  }
  set moved [lrange $chain 1 end]
  set masters [lmap inst $moved { [$inst getMaster] getName }]
  remove_buffers [lmap inst $moved { get_cells [string map {[ \\[ ] \\]} [$inst getName]] }]
  lappend touched [$driver getNet]
  set load [pin_of [lindex $data_inputs 0]]
  foreach master [lreverse $masters] {
    lappend added [insert_buffer -buffer_cell $master -load_pins $load -location [centre $gate] \
      -buffer_name eco_hold -net_name eco_hold_net]
  }
  puts "ECO $port: [llength $masters] hold buffers moved from [$gate getName]'s output to [[[lindex $data_inputs 0] getMTerm] getName]"
}

foreach {start end} $eco_hold_paths {
  set start_inst [$block findInst $start]
  set end_inst [$block findInst $end]
  if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
    error "ECO: no register $start or $end"
  }
  set start_nets [lmap iterm [$start_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getNet
  }]
  set gate [[driver_of [[$end_inst findITerm D] getNet]] getInst]
  set loads [lmap iterm [signal_inputs $gate] {
    if {[lsearch -exact $start_nets [$iterm getNet]] < 0} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    error "ECO: [$gate getName] before $end takes $start on [llength $loads] inputs"
  }
  lappend touched [[lindex $loads 0] getNet]
  lappend added [insert_buffer -buffer_cell $eco_delay_buffer -load_pins [pin_of [lindex $loads 0]] \
    -location [centre $gate] -buffer_name eco_delay -net_name eco_delay_net]
  puts "ECO $end: one delay buffer before [$gate getName] on $start's branch"
}

detailed_placement
check_placement

# wires of every net whose pins changed go, and the incremental global route gives them new guides
foreach inst [get_cells $added] {
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend touched [$block findNet [get_full_name $net]]
    }
  }
}
set rerouted 0
foreach net [lsort -unique $touched] {
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [llength $added] cells added, $rerouted nets rerouted"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/9_eco_drc.rpt

