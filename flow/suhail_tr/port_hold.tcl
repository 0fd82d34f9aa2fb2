# Output ports that flat timing with switching neighbours leaves close to 0 ps of hold get one delay
# buffer in front of the pin. The layout's own timing reads the lanes' views and counts the ports from
# the top's registers alone, which gave these ports 20 to 30 ps more hold than flat timing at FF.
set hold_ports {scan_out[12] scan_out[13] scan_out[15]}
set port_hold_buffer BUFx2_ASAP7_75t_R

set block [ord::get_db_block]
global_route -start_incremental
set touched {}
set added {}
foreach port $hold_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port hold: no port $port"
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "port hold: $port has no driving cell"
  }
  set box [$driver getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  lappend touched $net
  lappend added [insert_buffer -buffer_cell $port_hold_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -location $place -buffer_name port_hold -net_name port_hold_net]
  puts "port hold: one delay buffer before $port, after [$driver getName]"
}

detailed_placement
check_placement

# the nets of the new buffers lose their wires and get new guides from the incremental route
foreach inst [get_cells $added] {
  foreach pin [get_pins -of_objects $inst] {
    set pin_net [get_nets -quiet -of_objects $pin]
    if {$pin_net ne ""} {
      lappend touched [$block findNet [get_full_name $pin_net]]
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/9_eco_drc.rpt
