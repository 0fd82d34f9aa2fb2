proc bus_bits {bus first last} {
  set bits {}
  foreach port [get_ports -quiet ${bus}*] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [get_full_name $port] -> bit] && $bit >= $first && $bit <= $last} {
      lappend bits [list $bit [get_full_name $port]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc ports_named {names} {
  set found {}
  foreach name $names {
    set ports [lsort -dictionary [lmap port [get_ports -quiet $name] { get_full_name $port }]]
    if {[llength $ports] > 1} {
      set bus [lindex [split $name {[}] 0]
      set ports [bus_bits $bus 0 1023]
    }
    lappend found {*}$ports
  }
  return $found
}

proc sample_group {j} {
  concat [bus_bits smp_data [expr {16 * $j}] [expr {16 * $j + 15}]] [bus_bits rd_data [expr {16 * $j}] [expr {16 * $j + 15}]]
}

set control [ports_named {
  cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*
  ix_load ix_value* wr_index* rd_en rd_addr* rst_n smp_valid
  clk_lane clk_core
  ted_dump ted_valid ted_error* ph_valid ph_slip* ph_skip_index* ph_phase* ph_freq*
  test_mode scan_en scan_in* scan_out*
}]
# Five groups on M5 from west to east: samples 0 and 1, control with the clocks, samples 2 and 3. A sample
# group keeps the bit order of the top's interleaved bus, so the top's wires reach it without crossing.
set groups [list [sample_group 0] [sample_group 1] $control [sample_group 2] [sample_group 3]]

set placed [concat {*}$groups]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "pin [get_full_name $port] has no place in the pin plan"
  }
}

# Free M5 tracks between the die's west edge and the SRAM's halo. They keep clear of the M5 straps
# and of the via stacks that join the south rail to them, which the grid leaves out next to a pin.
dict with strap5 {
  set strap_keepout [list $offset [expr {$offset + 2 * $width + $spacing}]]
}
set tracks {}
set west $pin_edge_clearance
set east [expr {$sram_left - $sram_halo - $sram_edge_strap_gap - $pin_strap_clearance}]
for {set x [expr {$pin_offset + $pin_pitch * ceil(($west - $pin_offset) / $pin_pitch)}]} {$x <= $east} {set x [expr {$x + $pin_pitch}]} {
  set in_pitch [expr {fmod($x, [dict get $strap5 pitch])}]
  if {$in_pitch >= [lindex $strap_keepout 0] - $pin_strap_clearance && $in_pitch <= [lindex $strap_keepout 1] + $pin_strap_clearance} continue
  lappend tracks $x
}

# pins spread evenly over the free tracks, with a gap of four pins between groups
set sequence {}
foreach group $groups {
  if {[llength $sequence]} {
    lappend sequence {} {} {} {}
  }
  lappend sequence {*}$group
}
if {[llength $sequence] > [llength $tracks]} {
  error "[llength $sequence] pins need more than the [llength $tracks] free tracks on the south edge"
}
set step [expr {double([llength $tracks] - 1) / ([llength $sequence] - 1)}]
for {set i 0} {$i < [llength $sequence]} {incr i} {
  set name [lindex $sequence $i]
  if {$name eq ""} continue
  set x [lindex $tracks [expr {round($i * $step)}]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
}
