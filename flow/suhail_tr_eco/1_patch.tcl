source flow/common.tcl
source flow/suhail_tr/settings.tcl
read_kit ss
read_db $::env(ECO_START)/10_finish.odb
source $build/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the release's database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# fill: the release's own cells are put back after the patch wherever the new cells leave room
set fill_record {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $fill_cells [$master getName]] < 0} continue
  lappend fill_record [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
puts "fill removed: [llength $fill_record] cells"

global_route -start_incremental

# the start cells, whose placement the ECO keeps
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# new gates and registers
set added {}
foreach {name master pins} $eco_gates {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}

# A new register takes the clock net and the scan enable of its nearest peer, which shares its clock
# in synthesis, and enters that peer's chain just ahead of it. Its name escapes the brackets of its
# bit, as the database holds the release's register names, so that the netlist and the parasitics
# written later name it alike.
set new_registers {}
foreach {name master pins peers} $eco_registers {
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
  lappend new_registers $inst [lmap peer $peers { find_inst $peer }]
}

# Every existing net feeds the new gates through a buffer of its own, placed at the net's driver, so
# that the new wires, which can run across the band, load neither the release's timing-closed driver
# nor its paths. The buffers are new cells, which the repair may size.
set tap_buffer BUFx2_ASAP7_75t_L
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set taps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match eco_net_* [$net getName]]} continue
  set new_loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      if {[$iterm isInputSignal]} {
        lappend new_loads $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [llength $new_loads] == 0} continue
  incr taps
  set tap [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_tap_$taps]
  set tapped [odb::dbNet_create $block eco_tap_net_$taps]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tapped
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $tapped
  }
  lappend added $tap
  set tap_driver($tap) $driver
}
puts "ECO taps: $taps buffers"

# changed registers read their new cones; the old ones are left without loads
set touched {}
foreach {name pin net} $eco_reconnect {
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
}
foreach name $eco_dead {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# start points: each new cell at the mean of the cells that it connects to, the new ones included
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set seed_point [centre [find_inst [lindex $eco_reconnect 0]]]
foreach inst $added {
  set position($inst) $seed_point
  if {[info exists tap_driver($inst)]} {
    set position($inst) [centre $tap_driver($inst)]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    if {[info exists tap_driver($inst)]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[info exists position($other)]} {
        lassign $position($other) x y
      } else {
        lassign [centre $other] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}


# registers: clock net and scan enable of the nearest peer, then one place ahead of it in its chain
foreach {inst peers} $new_registers {
  lassign $position($inst) x y
  set nearest ""
  set best 1e30
  foreach peer $peers {
    lassign [centre $peer] peer_x peer_y
    set distance [expr {hypot($peer_x - $x, $peer_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $peer
    }
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  set scan_net [[$nearest findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_net
  [$nearest findITerm SI] disconnect
  [$nearest findITerm SI] connect [[$inst findITerm QN] getNet]
  lappend touched $scan_net
  puts "ECO register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], ahead of [$nearest getName] in its chain"
}

# place the new cells legally with every start cell locked
foreach inst $added {
  lassign $position($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [dict get $start_cells [$inst getName]] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set moved 0
foreach inst $added {
  lassign $position($inst) x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {$moved + abs($placed_x - $x) + abs($placed_y - $y)}]
}
puts "ECO cells placed: [llength $added], mean move from start point [format %.2f [expr {$moved / [llength $added] / 1000.0}]] um"

# the release's fill, where nothing new stands
set new_boxes [dict create]
foreach new $added {
  set box [$new getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
foreach record $fill_record {
  lassign $record name master x y orient
  set width [[$db findMaster $master] getWidth]
  set overlap 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span low high
      if {$x < $high && $low < $x + $width} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} continue
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
puts "fill kept: $kept of [llength $fill_record]"

# wires of every net whose pins changed go; the incremental global route then gives them new guides
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net $touched {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  dict set rerouted [$net getName] $net
}
foreach {name net} $rerouted {
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets with new wiring: [dict size $rerouted]"

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -end_incremental -congestion_report_file $build/reports/eco_1_congestion.rpt

save_stage eco_1_patch
