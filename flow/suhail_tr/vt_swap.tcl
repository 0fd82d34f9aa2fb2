# Cells on the slowest paths of clk_a move to SLVT ahead of the routed repair. Flat timing with switching
# neighbours took up to 50 ps more than the layout's own timing on the Kalman filter's products at
# g1125. A swap keeps each cell's footprint and pins, so no wire changes, and the repair after it mends
# any hold that the faster cells take.
set vt_swap_slack 60

set db [ord::get_db]
set block [ord::get_db_block]
estimate_parasitics -placement
set names {}
foreach end [find_timing_paths -path_delay max -path_group clk_a -slack_max $vt_swap_slack \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
}
set swapped 0
foreach name [lsort -unique $names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
  set faster [$db findMaster ${base}_ASAP7_75t_SL]
  if {$faster eq "NULL"} continue
  $inst swapMaster $faster
  incr swapped
}
puts "vt swap: $swapped cells to SLVT on paths within $vt_swap_slack ps of their clock"
