source flow/common.tcl
source flow/tr_lane/settings.tcl
load_stage 5_scan
set block [ord::get_db_block]

# The SRAM's clock pins are left off while the trees are built, or the builder puts them on a macro
# tree that arrives well before the registers. They are hung on the register trees afterwards.
set sram_inst [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name == $sram_master"]]]
set sram_clocks {}
foreach pin {wclk rclk} {
  set iterm [$sram_inst findITerm $pin]
  dict set sram_clocks $pin [[$iterm getNet] getName]
  $iterm disconnect
}

set cts_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable]
run_hook cts
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]

# Each SRAM clock pin gets a buffer of its own beside it, a sibling of the leaf buffer nearest to it on
# a branch of its clock that passes no clock gate, so that it arrives with the registers. The SRAM's
# clock pins load 25 fF each, so the buffer is a strong one.
proc leaf_buffers {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [string match SDFH* [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

foreach {pin root} $sram_clocks {
  set pin_box [[$sram_inst findITerm $pin] getBBox]
  set best {}
  foreach leaf [leaf_buffers $root] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {![llength $best]} {
    error "no leaf of the $root tree for the SRAM's $pin"
  }
  set leaf [lindex $best 1]
  set parent [[$leaf findITerm A] getNet]
  set name sram_${pin}_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set net [odb::dbNet_create $block sram_$pin]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$sram_inst findITerm $pin] connect $net
  $buffer setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu [expr {$sram_halo + 1.0}]]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "cts: [get_full_name $sram_inst]/$pin driven by $name beside it, a sibling of [$leaf getName] on [$parent getName]"
}

# Port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# clk_core drives a small tree; its root is padded to the insertion of clk_lane's tree so that every
# register and both SRAM clock pins of the lane arrive together.
set core_port_net [[$block findBTerm clk_core] getNet]
for {set pad 0} {$pad < 12} {incr pad} {
  set gap [expr {[mean_clock_arrival clk_lane ss] - [mean_clock_arrival clk_core ss]}]
  puts [format "cts: clk_core arrives %.1f ps before clk_lane" $gap]
  if {$gap < $clock_pad_step / 2} break
  set port_box [[[$block findBTerm clk_core] getBPins] getBBox]
  insert_buffer -buffer_cell $clock_pad_buffer -net [$core_port_net getName] \
    -location [list [ord::dbu_to_microns [$port_box xMin]] 1.0] \
    -buffer_name clk_core_pad$pad -net_name clk_core_pad_net$pad
  estimate_parasitics -placement
}
detailed_placement

# timing repair behind the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

foreach corner $layout_corners {
  puts [format "cts: %s mean arrival clk_lane %.1f clk_core %.1f, SRAM wclk %.1f rclk %.1f" $corner \
    [mean_clock_arrival clk_lane $corner] [mean_clock_arrival clk_core $corner] \
    [clock_arrival [get_full_name $sram_inst]/wclk clk_lane $corner] \
    [clock_arrival [get_full_name $sram_inst]/rclk clk_core $corner]]
}
report_clock_latency -digits 1
report_clock_skew -digits 1

report_stage 6_cts
save_stage 6_cts
