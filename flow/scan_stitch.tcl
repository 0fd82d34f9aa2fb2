# Four chains by location, stitched after the first placement. The scan flops are cut into four bands
# from west to east with equal counts. Each chain climbs the west half of its band and comes back down
# the east half, so it starts and ends near the south pins. SDFH has QN only, so each chain inverts.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops [list {*}[centre $inst] $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [concat $up $down] {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The scan output port was tied low in the netlist; it now reads the chain's last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {[$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
    set driver [[$tied get1stITerm] getInst]
    if {[$driver getFirstOutput] ne "NULL" && [llength [$driver getITerms]] <= 4} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
  }
  $port connect $previous
  puts "scan: chain $chain holds [llength $band] flops"
}
