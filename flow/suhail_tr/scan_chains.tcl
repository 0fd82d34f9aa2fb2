# The top's own chains run from scan_in[32..35] to scan_out[32..35]; chains 0 to 31 belong to the lanes
# and pass the top as plain wires. The scan flops are cut into as many bands, west to east, of equal
# counts. A chain runs east through the lower half of its band and back west through the upper half, so
# that it starts and ends at the band's west side; the two eastern chains run west and back east, since
# their pins lie at the east end. SDFH has QN only, so each chain inverts.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain's end flop is moved to its scan pin, so an end that the bank holds at another port's pin
# gives way to the next flop of the chain.
proc free_end {order} {
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[[lindex $order $index 2] getPlacementStatus] ne "FIRM"} {
      return [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    }
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list {*}[centre $inst] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set chains [llength $scan_ports]
set band_height [expr {[[$block getDieArea] yMax]}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [lindex $scan_ports $chain]
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set middle [lindex [lsort -integer [lmap flop $band { lindex $flop 1 }]] [expr {[llength $band] / 2}]]
  set lower [lsort -integer -index 0 [lmap flop $band { if {[lindex $flop 1] > $middle} continue; set flop }]]
  set upper [lsort -integer -decreasing -index 0 [lmap flop $band { if {[lindex $flop 1] <= $middle} continue; set flop }]]
  set order [concat $lower $upper]
  if {$chain >= $chains / 2} {
    set order [concat [lreverse $lower] [lreverse $upper]]
  }
  set order [lreverse [free_end [lreverse [free_end $order]]]]

  set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output port was tied low in the netlist, through a buffer; the tie and the buffer go once
  # they drive nothing, so that no net keeps the port's name with a driver of its own.
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set tied [$port getNet]
  $port disconnect
  while {$tied ne "NULL" && [$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
    set driver [[$tied get1stITerm] getInst]
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $input
  }
  $port connect $previous
  puts "scan: chain $port_index holds [llength $order] flops"
}
