source flow/common.tcl
source flow/suhail_tr/settings.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# the lane's supply straps on M6, from its abstract
set lane [[ord::get_db] findMaster $lane_master]
foreach net {VDD VSS} {
  set lane_straps($net) {}
  foreach mpin [[$lane findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend lane_straps($net) [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set lane_straps($net) [lsort -unique -real -index 0 $lane_straps($net)]
}
# the net of the lowest strap comes first, the other at a fixed offset above it
set first_net [expr {[lindex $lane_straps(VDD) 0 0] < [lindex $lane_straps(VSS) 0 0] ? "VDD" : "VSS"}]
set second_net [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
lassign [lindex $lane_straps($first_net) 0] first_bottom first_top
set lane_strap_width [expr {$first_top - $first_bottom}]
set lane_strap_pitch [expr {[lindex $lane_straps($first_net) 1 0] - $first_bottom}]
set second_offset [expr {[lindex $lane_straps($second_net) 0 0] - $first_bottom}]
set first_kind [dict get {VDD POWER VSS GROUND} $first_net]
puts [format "pdn: lane M6 straps %.3f um wide every %.3f um from %.3f um, %s first and %s %.3f um above it" \
  $lane_strap_width $lane_strap_pitch $first_bottom $first_net $second_net $second_offset]

# Core grid: rails on M1 and M2 and M5 straps in the south band and the channels, M8 straps that join
# them to M9 straps over the whole die.
define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap5]
add_pdn_stripe -grid core -layer M8 {*}[dict_options $strap8]
foreach shift $strap9_group {
  add_pdn_stripe -grid core -layer M9 {*}[dict_options [dict replace $strap9 offset [expr {[dict get $strap9 offset] + $shift}]]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each lane the M8 straps lie on the lane's M6 straps and join them through V7 and V6 where short
# M7 landing straps cross both. Vias between the parallel M6 and M8 straps alone would cover them with
# M7 along their whole length and close M7 to the top's north-south wires.
define_pdn_grid -name lanes -macro -cells $lane_master -starts_with POWER -halo [lrepeat 4 $lane_grid_halo]
# The landing straps sit under the M9 straps: the lanes' corners lie on a grid whose column pitch is
# within half a micron of a multiple of the M9 pitch. Strap offsets count to the centre line.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set lane_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    break
  }
}
dict with strap9 {
  set landing_offset [expr {fmod($offset - $lane_x + 10 * $pitch, $pitch)}]
  add_pdn_stripe -grid lanes -layer M7 -width $landing7_width -spacing [expr {$pitch / 2 - $landing7_width}] \
    -pitch $pitch -offset $landing_offset
}
add_pdn_stripe -grid lanes -layer M8 -width $lane_strap_width -spacing [expr {$second_offset - $lane_strap_width}] \
  -pitch $lane_strap_pitch -offset [expr {$first_bottom + $lane_strap_width / 2}] -starts_with $first_kind
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
save_stage 3_pdn
