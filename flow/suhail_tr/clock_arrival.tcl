# Clock arrival at one corner, as the SDC's period sees it: the top's registers, each lane's clock pins
# with the lane's own insertion from its Liberty, and the spread of all of them. Run in a picture
# session (full timer) on a stage's DEF; ARRIVAL_CORNER is ss or ff.
source flow/suhail_tr/settings.tcl
set stage $::env(STAGE)
set corner $::env(ARRIVAL_CORNER)
set mode [expr {[info exists ::env(ARRIVAL_MODE)] ? $::env(ARRIVAL_MODE) : "func_a"}]
set lane_lib $::env(TOP_LANE_LIB_[string toupper $corner])

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $build/$stage.def
set ::clock_tree_built 1
read_sdc constraints/suhail_tr/$mode.sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_layer
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

source flow/suhail_tr/lane_insertion.tcl

proc arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\([^)]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2}
}

set clock [lindex [get_clocks *] 0]
set report [open $build/reports/clock_arrival_${stage}_${mode}_$corner.txt w]
# registers on clk_core; those of the muxes and of the other clocks' reset synchronizers are left out
set top {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  if {[string match {u_rate_mux.*} [get_full_name $cell]] || [string match {u_test_mux.*} [get_full_name $cell]]} continue
  if {[regexp {^u_reset_sync_(a|b|scan|rate)\.} [get_full_name $cell]]} continue
  set time [arrival $pin]
  if {$time ne ""} {
    lappend top [list $time [get_full_name $pin]]
  }
}
set top [lsort -real -index 0 $top]
set times [lmap item $top { lindex $item 0 }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set count [llength $times]
puts $report [format "%-24s %8.1f %8.1f %8.1f  (%d registers; 1%% at %.1f, 99%% at %.1f)" "top registers" \
  [lindex $times 0] $mean [lindex $times end] $count [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count * 99 / 100}]]]
puts $report [format "%-24s earliest %s, latest %s" "" [lindex $top 0 1] [lindex $top end 1]]

set all [list [lindex $times 0] [lindex $times end]]
foreach lane [lsort [lmap cell [get_cells -filter "ref_name == $lane_master" *] { get_full_name $cell }]] {
  foreach port {clk_lane clk_core} {
    set pin [get_pins $lane/$port]
    set time [arrival $pin]
    set inside [insertion $lane_lib $port [get_property $pin slew_max]]
    puts $report [format "%-24s %8.1f + %6.1f = %8.1f" $lane/$port $time $inside [expr {$time + $inside}]]
    lappend all [expr {$time + $inside}]
  }
}
set all [lsort -real $all]
puts $report [format "spread of all clock pins %.1f ps, latest %.1f ps" [expr {[lindex $all end] - [lindex $all 0]}] [lindex $all end]]
close $report
puts [read [open $build/reports/clock_arrival_${stage}_${mode}_$corner.txt]]
