source flow/common.tcl
source flow/suhail_tr/settings.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The channels hold only repeaters and clock branches: a soft blockage over the lanes' rows keeps the
# placer's logic in the south band, and lets repair put buffers there.
set band_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
  }
}
create_blockage -soft -region [list 0 [expr {$band_top - $lane_halo}] \
  [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]]

# Bank: each stream and sideband pin's register, with the buffers between. A sideband register that is a
# synchronizer stage brings its other stage, so that the pair stays together at the pin.
source flow/suhail_tr/stream_bank.tcl
set bank {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^([sm]_axis_|sb_)} $name]} continue
  set cells [port_cells $bterm]
  if {![llength $cells]} {
    puts "bank: no single register behind $name"
    continue
  }
  if {[string match sb_* $name]} {
    lappend cells {*}[synchronizer_stage [lindex $cells end] [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach inst $cells {
    if {[info exists banked($inst)]} {
      puts "bank: [$inst getName] serves $name and $banked($inst), and stays with the first"
      continue
    }
    set banked($inst) $name
    lappend bank [list [ord::dbu_to_microns $pin_x] $inst]
  }
}

# free sites of the rows next to the south edge
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set bank_rows {}
foreach row [$block getRows] {
  if {[ord::dbu_to_microns [[$row getBBox] yMin]] >= $bank_depth} continue
  lappend bank_rows $row
  set used($row) [lrepeat [$row getSiteCount] 0]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach row $bank_rows {
    set row_box [$row getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
    set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_dbu)}]
    set last [expr {min([$row getSiteCount], ([$box xMax] - [$row_box xMin] + $site_dbu - 1) / $site_dbu)}]
    for {set s $first} {$s < $last} {incr s} {
      lset used($row) $s 1
    }
  }
}

# Each cell goes to the free run of sites nearest its target on the south edge; a row up costs twice
# its height. Returns how far the cell's centre lies from the target.
proc place_beside {inst target} {
  global bank_rows used site_dbu dbu
  set sites [expr {([[$inst getMaster] getWidth] + $site_dbu - 1) / $site_dbu}]
  set best {}
  foreach row $bank_rows {
    set row_box [$row getBBox]
    set row_y [ord::dbu_to_microns [$row_box yMin]]
    set centre [expr {round(($target - [ord::dbu_to_microns [$row_box xMin]]) / [ord::dbu_to_microns $site_dbu] - $sites / 2.0)}]
    set found ""
    for {set step 0} {$step < 400 && $found eq ""} {incr step} {
      foreach s [list [expr {$centre - $step}] [expr {$centre + $step}]] {
        if {$s < 0 || $s + $sites > [$row getSiteCount]} continue
        if {1 ni [lrange $used($row) $s [expr {$s + $sites - 1}]]} {
          set found $s
          break
        }
      }
    }
    if {$found eq ""} continue
    set cost [expr {$step * [ord::dbu_to_microns $site_dbu] + 2.0 * $row_y}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $row $found]
    }
  }
  lassign $best cost row s
  for {set k $s} {$k < $s + $sites} {incr k} {
    lset used($row) $k 1
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[[$row getBBox] xMin] + $s * $site_dbu}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $target * $dbu, ([$box yMin] + [$box yMax]) / 2.0) / $dbu}
}

set farthest 0.0
foreach item [lsort -real -index 0 $bank] {
  lassign $item target inst
  set farthest [expr {max($farthest, [place_beside $inst $target])}]
}
puts [format "bank: %d cells beside their pins, the farthest %.2f um from its pin" [llength $bank] $farthest]

# The clock muxes sit right above the clock pins, each gate over its own clock's pin and the joins
# between them, so that the PLL outputs reach them on short wires.
proc pin_x {name} {
  lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
  ord::dbu_to_microns $x
}
foreach {cell pin} $clock_mux_places {
  place_beside [$block findInst $cell] [pin_x $pin]
}

# first placement, before the scan chains are stitched
global_placement -timing_driven -routability_driven -density $place_density

report_stage 4_place
save_stage 4_place
