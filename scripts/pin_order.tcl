set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

proc bit {name index} { return "$name\[$index\]" }

# stream slots: slot k carries lane k mod 8, sample k div 8
proc stream_places {first last} {
  set places {}
  for {set slot $first} {$slot <= $last} {incr slot} {
    for {set b 0} {$b < 16} {incr b} {
      set index [expr {16 * $slot + $b}]
      lappend places [list [bit s_axis_tdata $index] [bit m_axis_tdata $index]]
    }
  }
  return $places
}

# scan chains by lane column: lanes 0, 1, 4, 5 lie west and 2, 3, 6, 7 east
proc scan_places {lanes top_chains} {
  set places {}
  foreach lane $lanes {
    for {set b 0} {$b < 4} {incr b} {
      set chain [expr {4 * $lane + $b}]
      lappend places [list [bit scan_in $chain] [bit scan_out $chain]]
    }
  }
  foreach chain $top_chains {
    lappend places [list [bit scan_in $chain] [bit scan_out $chain]]
  }
  return $places
}

set west_end [concat [scan_places {0 1 4 5} {32 33}] [list \
  [list sb_rate_sel [bit sb_lock 0]] [list test_mode [bit sb_lock 1]] \
  [list {} [bit sb_lock 4]] [list {} [bit sb_lock 5]]]]
set east_end [concat [list \
  [list {} [bit sb_lock 2]] [list {} [bit sb_lock 3]] \
  [list {} [bit sb_lock 6]] [list scan_en [bit sb_lock 7]] [list {} sb_rate_ack]] \
  [scan_places {2 3 6 7} {34 35}]]

set middle_west [list \
  [list s_axis_tvalid m_axis_tvalid] [list s_axis_tuser [bit m_axis_tuser 0]] \
  [list s_axis_tlast m_axis_tlast] [list rst_n s_axis_tready]]
set middle_east {}
for {set b 1} {$b < 10} {incr b} {
  lappend middle_east [list {} [bit m_axis_tuser $b]]
}
set clock_places {{{} clk_a} {{} scan_clk} {{} clk_b}}

# pitch of each group along the edge, um
set end_margin 5.0
set group_gap 1.0
set control_pitch 0.5
set clock_pitch 2.0
set fixed_width [expr {2 * $end_margin + 6 * $group_gap \
  + $control_pitch * ([llength $west_end] + [llength $east_end] + [llength $middle_west] + [llength $middle_east]) \
  + $clock_pitch * [llength $clock_places]}]
set stream_pitch [expr {($die_width - $fixed_width) / 512.0}]

set groups [list \
  west_end $west_end $control_pitch \
  stream_west [stream_places 0 15] $stream_pitch \
  middle_west $middle_west $control_pitch \
  clocks $clock_places $clock_pitch \
  middle_east $middle_east $control_pitch \
  stream_east [stream_places 16 31] $stream_pitch \
  east_end $east_end $control_pitch]

# places along the edge, inputs on M5 and outputs on M7
proc on_track {x layer} {
  set offset [dict get {M5 0.012 M7 0.016} $layer]
  set pitch [dict get {M5 0.048 M7 0.064} $layer]
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

set order {}
set x [expr {$end_margin - $group_gap}]
foreach {group places pitch} $groups {
  set x [expr {$x + $group_gap}]
  foreach place $places {
    set centre [expr {$x + $pitch / 2}]
    foreach port $place layer {M5 M7} {
      if {$port eq ""} continue
      if {![dict exists $ports $port]} { error "pin order: no port $port" }
      lappend order [list [on_track $centre $layer] $layer $port [dict get $ports $port] $group]
      dict unset ports $port
    }
    set x [expr {$x + $pitch}]
  }
}
if {[dict size $ports]} { error "pin order: ports left without a place: [dict keys $ports]" }
puts [format "pin order: %d pins, stream pitch %.3f um, edge used to %.2f of %.2f um" \
  [llength $order] $stream_pitch $x $die_width]

foreach pin $order {
  lassign $pin x layer port
  set width [dict get {M5 0.024 M7 0.032} $layer]
  place_pin -pin_name $port -layer $layer -location [list $x 0.3] -pin_size [list $width 0.6]
}

set file [open $::pin_order_file w]
puts $file "# suhail_tr pins on the south edge, west to east: x of the pin centre (um), layer, port, direction, group"
foreach pin [lsort -real -index 0 $order] {
  puts $file [format "%8.3f %s %-18s %-6s %s" {*}$pin]
}
close $file
