# Four chains by location, stitched after the first placement. The scan flops are cut into four bands
# from west to east with equal counts. Each chain climbs the west half of its band and comes back down
# the east half, so it starts and ends near the south pins. SDFH has QN only, so each chain inverts.

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The scan ports are timed against one clock, so a chain whose end register runs on another clock
# would make a crossing at the port. The first and last registers of the order that run on that clock
# are moved to its ends.
proc ends_on_clock {order clock} {
  set own {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[clock_port [lindex $order $index 2]] eq $clock} {
      lappend own $index
    }
  }
  if {[llength $own] < 2} {
    error "a scan chain has fewer than two registers on $clock"
  }
  set first [lindex $own 0]
  set last [lindex $own end]
  set middle [lreplace [lreplace $order $last $last] $first $first]
  return [list [lindex $order $first] {*}$middle [lindex $order $last]]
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

  set order [concat $up $down]
  if {[info exists scan_port_clock]} {
    set order [ends_on_clock $order $scan_port_clock]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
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
