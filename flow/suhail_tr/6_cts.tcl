source flow/common.tcl
source flow/suhail_tr/settings.tcl
source flow/suhail_tr/lane_insertion.tcl
load_stage 5_scan
estimate_parasitics -placement

set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rising {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# registers clocked from a net through buffers, and through clock gates where asked
proc registers_below {net {through_gates 1}} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} continue
      set output [$inst getFirstOutput]
      set gate [string match ICG* [$master getName]]
      if {$gate && !$through_gates} continue
      if {$gate || ![$master isSequential]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# The clock tree is built in three branches from clk_core, the test mux's output. The lane trunk is a
# spine: one driver for each row of lanes on the die's middle line, each driving a node beside every
# lane's clock pins in its row. A node drives the lane's gate and, through buffers that match the
# gate's delay, the lane's clk_core pin. The top's ungated registers and its own clock gates each hang
# on a root with a delay line in front, so that they see the clock when the lanes' registers do, lane
# gate and lane insertion later than the nodes. The tree builder takes neither the lane's insertion
# nor pin latencies into account, so all of this is balanced here on the arrivals that the timer gives.
proc output_net {inst} {
  [[[ord::get_db_block] findInst [get_full_name $inst]] getFirstOutput] getNet
}

set lanes [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  $inst getName
}]]
set core_net [[[$block findInst [lindex $lanes 0]] findITerm clk_core] getNet]
set mux_place [pin_place [$core_net getFirstOutput]]
set manual [list $core_net]

set rows {}
foreach lane $lanes {
  set inst [$block findInst $lane]
  set lane_pin [$inst findITerm clk_lane]
  set gate [[[$lane_pin getNet] getFirstOutput] getInst]
  lassign [pin_place $lane_pin] x y
  set below [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $lane_halo - 3 * $row_height}]

  # the lane's gate under its clock pin, then its node and the clk_core buffer beside it
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $below]
  $gate setPlacementStatus PLACED
  set node [insert_buffer -buffer_cell $lane_node_buffer -load_pins [list [get_pins [$gate getName]/CLK] [get_pins $lane/clk_core]] \
    -location [list $x [expr {$below - 2 * $row_height}]] -buffer_name ${lane}_clock_node -net_name ${lane}_clock_node]
  lappend manual [output_net $node]
  dict lappend rows [format %.1f $below] [get_full_name $node]
  dict set lane_matches $lane {}
}

# one spine driver for each row of lanes, above the muxes on the die's middle line
set row_drivers {}
dict for {row_y row_nodes} $rows {
  set driver [insert_buffer -buffer_cell $spine_buffer -load_pins [lmap node $row_nodes { get_pins $node/A }] \
    -location [list [lindex $mux_place 0] $row_y] -buffer_name clock_row -net_name clock_row]
  lappend manual [output_net $driver]
  dict set row_drivers [get_full_name $driver] $row_nodes
}
set trunk [insert_buffer -buffer_cell $spine_buffer -load_pins [lmap driver [dict keys $row_drivers] { get_pins $driver/A }] \
  -location $mux_place -buffer_name clock_trunk -net_name clock_trunk]
lappend manual [output_net $trunk]

# The top's own clock gates get a branch of their own, so that their registers can be brought to the
# same arrival as the ungated ones: the tree builder does not balance gated branches on given nets.
set register_loads {}
set gate_loads {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq [get_full_name $trunk]} continue
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_loads $pin
  } else {
    lappend register_loads $pin
  }
}
set register_root [insert_buffer -buffer_cell $cts_root_buffer -load_pins $register_loads -location $mux_place \
  -buffer_name clock_registers -net_name clock_registers]
set gate_root [insert_buffer -buffer_cell $cts_root_buffer -load_pins $gate_loads -location $mux_place \
  -buffer_name clock_gates -net_name clock_gates]
set branch_roots [list $register_root $gate_root]

# trees on every other clock net that reaches registers or clock gates: the register branch, the
# nets behind the top's own gates, and those of the PLL outputs and scan_clk up to the muxes
set tree_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ni $manual && $net ni $tree_nets} {
      lappend tree_nets $net
    }
  }
}
set cts_options [list -clk_nets [lmap net $tree_nets { $net getName }] -root_buf $cts_root_buffer \
  -buf_list $cts_buffers -sink_clustering_enable]
run_hook cts
clock_tree_synthesis {*}$cts_options
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
set row_firsts [dict map {driver nodes} $row_drivers { list $driver }]

# delay buffers in front of the earlier row's driver, until both rows' nodes see the clock together
proc row_arrival {nodes} {
  tcl::mathfunc::max {*}[lmap node $nodes { rising $node/A }]
}
set drivers [dict keys $row_drivers]
set step $delay_step
for {set count 0} {$count < 20} {incr count} {
  set times [lmap driver $drivers { row_arrival [dict get $row_drivers $driver] }]
  set gap [expr {abs([lindex $times 0] - [lindex $times 1])}]
  if {$gap < $step / 2} break
  set early [lindex $drivers [expr {[lindex $times 0] < [lindex $times 1] ? 0 : 1}]]
  set first [lindex [dict get $row_firsts $early] end]
  set before [row_arrival [dict get $row_drivers $early]]
  set added [insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $first/A]] \
    -location [pin_place [[$block findInst $first] findITerm A]] -buffer_name clock_row_delay -net_name clock_row_delay]
  dict lappend row_firsts $early [get_full_name $added]
  set step [expr {[row_arrival [dict get $row_drivers $early]] - $before}]
}
puts [format "clock: spine rows reach their nodes at %s ps, %d delay buffers" [join [lmap time $times { format %.1f $time }] " and "] $count]

# the clk_core buffers of each lane, until that pin sees the clock as late as the lane's registers do
proc lane_arrival {lane port} {
  set pin $lane/$port
  expr {[rising $pin] + [insertion $::env(TOP_LANE_LIB_SS) $port [get_property [get_pins $pin] slew_max_rise]]}
}
set lane_times {}
foreach lane $lanes {
  for {set round 0} {$round < 8} {incr round} {
    set gap [expr {[lane_arrival $lane clk_lane] - [lane_arrival $lane clk_core]}]
    if {$gap < $delay_step / 2} break
    set first [lindex [dict get $lane_matches $lane] 0]
    set load [expr {$first eq "" ? "$lane/clk_core" : "$first/A"}]
    set match [insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $load]] \
      -location [pin_place [[$block findInst [lindex [split $load /] 0]] findITerm [lindex [split $load /] 1]]] \
      -buffer_name ${lane}_clock_match -net_name ${lane}_clock_match]
    dict set lane_matches $lane [concat [list [get_full_name $match]] [dict get $lane_matches $lane]]
  }
  lappend lane_times [lane_arrival $lane clk_lane] [lane_arrival $lane clk_core]
}
set lane_mean [expr {[tcl::mathop::+ {*}$lane_times] / [llength $lane_times]}]

# a delay line at each branch's root, until its registers meet the lanes' mean
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { rising $pin }]] / [llength $pins]}
}

# The gates' own trees differ in depth, so each gate whose registers see the clock early gets delay
# buffers at its clock pin, until it meets the latest gate.
proc gates_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {![[$inst getMaster] isSequential] && [$inst getFirstOutput] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}
set gate_means {}
foreach gate [gates_below [output_net $gate_root]] {
  set registers [registers_below [[$gate findITerm GCLK] getNet] 1]
  if {[llength $registers]} {
    dict set gate_means $gate [mean_arrival $registers]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $gate_means]]
set padded 0
dict for {gate mean} $gate_means {
  set load [$gate getName]/CLK
  for {set pad [expr {round(($latest - $mean) / $delay_step)}]} {$pad > 0} {incr pad -1} {
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $load]] \
      -location [pin_place [$gate findITerm CLK]] -buffer_name clock_gate_delay -net_name clock_gate_delay]
    set load [get_full_name $buffer]/A
    incr padded
  }
}
puts [format "clock: %d gates' registers from %.1f to %.1f ps, %d delay buffers at their clock pins" \
  [dict size $gate_means] [tcl::mathfunc::min {*}[dict values $gate_means]] $latest $padded]
foreach root $branch_roots through {0 1} {
  set registers [registers_below [output_net $root] $through]
  set first [get_full_name $root]
  for {set count 0} {$count < 40} {incr count} {
    set gap [expr {$lane_mean - [mean_arrival $registers]}]
    if {$gap < $delay_step / 2} break
    set first [get_full_name [insert_buffer -buffer_cell $delay_buffer -load_pins [list [get_pins $first/A]] \
      -location $mux_place -buffer_name clock_delay -net_name clock_delay]]
  }
  puts [format "clock: lanes' mean %.1f ps, %s branch's mean %.1f ps over %d registers, %d delay buffers at its root" \
    $lane_mean [get_full_name $root] [mean_arrival $registers] [llength $registers] $count]
}
foreach lane $lanes {
  puts [format "clock: %s clk_lane %.1f ps, clk_core %.1f ps with %d buffers" $lane \
    [lane_arrival $lane clk_lane] [lane_arrival $lane clk_core] [llength [dict get $lane_matches $lane]]]
}
detailed_placement
estimate_parasitics -placement
report_stage 6_cts_tree

# repair behind the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage 6_cts
save_stage 6_cts
