source flow/tr_lane/settings.tcl
set out $::env(CHECK_OUT)
set def $::env(CHECK_DEF)
set utilization_band {55.0 65.0}
set aspect_limit 2.0
set failures 0
file mkdir $out
set report [open $out/floorplan.txt w]

proc verdict {ok text} {
  set line [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  puts $line
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "can't read the layer $name"
  }
  return $number
}

if {![file isfile $def]} {
  puts "FAIL $def is missing"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
verdict [expr {$aspect <= $aspect_limit}] [format "aspect %.2f:1 for %.2f x %.2f um (limit %.1f:1)" $aspect $width $height $aspect_limit]

# utilization: cells, taps and the SRAM over the core
set cell_area 0.0
set unplaced 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_band low high
verdict [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% (%.0f of %.0f um2; band %g to %g%%)" $utilization $cell_area $core_area $low $high]
verdict [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SRAM: R0, flush with the east edge, a keep-out that no cell enters
verdict [expr {[llength $srams] == 1}] "[llength $srams] instances of $sram_master (expected 1)"
foreach sram $srams {
  set box [$sram getBBox]
  set orient [$sram getOrient]
  verdict [expr {$orient eq "R0"}] "[$sram getName] orientation $orient (expected R0)"
  set gap [expr {[microns [$die xMax]] - [microns [$box xMax]]}]
  verdict [expr {abs($gap) < 0.001}] [format "[$sram getName] east edge %.3f um from the die's east edge (expected 0)" $gap]
  set halo [expr {$sram_halo}]
  set left [expr {[microns [$box xMin]] - $halo}]
  set right [expr {[microns [$box xMax]] + $halo}]
  set bottom [expr {[microns [$box yMin]] - $halo}]
  set top [expr {[microns [$box yMax]] + $halo}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[microns [$cell xMax]] > $left && [microns [$cell xMin]] < $right &&
        [microns [$cell yMax]] > $bottom && [microns [$cell yMin]] < $top} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {$halo > 0 && [llength $intruders] == 0}] \
    [format "keep-out of %.2f um around [$sram getName]: %d cells inside%s" $halo [llength $intruders] \
      [expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}]]
}
set blockages [llength [$block getBlockages]]
verdict [expr {$blockages > 0}] "$blockages placement blockages (the partial one in front of the SRAM's pins expected)"

# pins: every signal pin on the south edge, on the planned layer
set off_edge {}
set off_layer {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
      }
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend off_layer [$bterm getName]
      }
    }
  }
  if {$boxes == 0} {
    lappend off_edge [$bterm getName]
  }
}
set off_edge [lsort -unique $off_edge]
set off_layer [lsort -unique $off_layer]
verdict [expr {$pins > 0 && [llength $off_edge] == 0}] \
  "[llength $off_edge] of $pins signal pins off the south edge[expr {[llength $off_edge] ? ": [lrange $off_edge 0 3]" : ""}]"
verdict [expr {$pins > 0 && [llength $off_layer] == 0}] \
  "[llength $off_layer] of $pins signal pins off $pin_layer[expr {[llength $off_layer] ? ": [lrange $off_layer 0 3]" : ""}]"

# routing layers of the lane's settings, and of the top's
foreach {level layers limit} [list lane $signal_layers 6 "lane clock" $clock_layers 6] {
  set highest [layer_number [lindex [split $layers -] end]]
  set lowest [layer_number [lindex [split $layers -] 0]]
  verdict [expr {$lowest >= 1 && $highest <= $limit}] "$level routing layers $layers (M1 to M$limit allowed)"
}
set top_layers {}
foreach script [glob -nocomplain flow/suhail_tr/*.tcl] {
  set text [read [open $script]]
  foreach {match layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    if {[string index $layers 0] ne "\$"} {
      lappend top_layers $layers
    }
  }
  foreach {match layers} [regexp -all -inline {\n\s*set\s+(?:signal|clock)_layers\s+(\S+)} $text] {
    if {[string index $layers 0] ne "\$"} {
      lappend top_layers $layers
    }
  }
}
verdict [expr {[llength $top_layers] > 0}] "top routing layers found in the top's flow settings: [join $top_layers {, }]"
foreach layers $top_layers {
  set highest [layer_number [lindex [split $layers -] end]]
  set lowest [layer_number [lindex [split $layers -] 0]]
  verdict [expr {$lowest >= 1 && $highest <= 7}] "top routing layers $layers (M1 to M7 allowed)"
}
verdict [expr {[layer_number $pin_layer] <= [layer_number [lindex [split $signal_layers -] end]]}] "pin layer $pin_layer within the lane's routing layers"

# scan: the placed netlist goes to the chain tracer
write_verilog $out/placed.v
set stream [open $out/scan_settings.txt w]
puts $stream $scan_chains
foreach pattern $scan_exclude {
  puts $stream $pattern
}
close $stream

close $report
exit [expr {$failures ? 1 : 0}]
