source flow/common.tcl
source flow/tr_lane/settings.tcl
load_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the lane's supply pins, on which the top
# lands its own grid. The M5 straps run to the die's edge, or the rails on the core's south and north
# edges get no vias.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $strap5] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}[dict_options $strap6]
# The periodic straps stop at the SRAM's keep-out, so one more pair runs along its west edge and feeds
# the rows beside the SRAM at their east ends.
set sram [[ord::get_db_block] findInst [get_full_name [get_cells -hierarchical -filter "ref_name == $sram_master"]]]
set sram_left [ord::dbu_to_microns [[$sram getBBox] xMin]]
add_pdn_stripe -grid core -layer M5 -width [dict get $strap5 width] -spacing [dict get $strap5 spacing] \
  -pitch [dict get $strap5 pitch] -offset [expr {$sram_left - $sram_halo - $sram_edge_strap_gap}] \
  -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM's supplies are M4 bars. A macro grid crosses them with M5 straps, at least three of each
# supply over its width, and joins these to the M6 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -orient R0 -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram -layer M5 {*}[dict_options $sram_strap5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

report_stage 3_pdn
save_stage 3_pdn
