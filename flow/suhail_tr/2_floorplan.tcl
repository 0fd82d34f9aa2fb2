source flow/common.tcl
source flow/suhail_tr/settings.tcl

read_kit $layout_corners
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set_wires
set_dont_use $dont_use_cells

# Outline from the lane's size: four columns of lanes with their channels across, two rows, one row
# channel and the south band up. The die is then widened or heightened to 1.4:1; any height gained
# goes to the south band.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set site_db [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite $site]
set site_width [ord::dbu_to_microns [$site_db getWidth]]
set row_height [ord::dbu_to_microns [$site_db getHeight]]

set die_width [expr {4 * $lane_width + 3 * $lane_channel + 2 * $edge_margin}]
set die_height [expr {2 * $lane_height + $lane_channel + $band_least + $edge_margin}]
if {$die_width / $aspect_ratio < $die_height} {
  set die_width [expr {$die_height * $aspect_ratio}]
} else {
  set die_height [expr {$die_width / $aspect_ratio}]
}
set die_width [expr {$site_width * ceil($die_width / $site_width)}]
set die_height [expr {$row_height * ceil($die_height / $row_height)}]
# The rows start a few rows up from the south edge, clear of the pins, so that the M5 straps reach
# the first row's rails and the pins keep free tracks.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 [expr {$south_rows * $row_height}] $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Lanes 0 to 3 form the lower row and 4 to 7 the upper one, west to east, all R0. Lane corners sit on a
# 0.432 um grid, a whole number of sites and of M5 tracks, so the lanes' pins fall on the top's tracks;
# the pitches are rounded down so that no channel grows past its width.
set lane_grid 0.432
set column_pitch [expr {$lane_grid * floor(($lane_width + $lane_channel) / $lane_grid)}]
set row_pitch [expr {$row_height * floor(($lane_height + $lane_channel) / $row_height)}]
set west [expr {$lane_grid * round(($die_width - 3 * $column_pitch - $lane_width) / 2 / $lane_grid)}]
set lower [expr {$row_height * floor(($die_height - $edge_margin - $row_pitch - $lane_height) / $row_height)}]
foreach index {0 1 2 3 4 5 6 7} {
  set x [expr {$west + ($index % 4) * $column_pitch}]
  set y [expr {$lower + ($index / 4) * $row_pitch}]
  place_macro -macro_name u_lane$index -location [list $x $y] -orientation R0 -exact
  [[ord::get_db_block] findInst u_lane$index] setPlacementStatus FIRM
}
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), lane %.3f x %.3f um, channels %.3f and %.3f um, south band %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height \
  [expr {$column_pitch - $lane_width}] [expr {$row_pitch - $lane_height}] $lower]

# taps, with rows cut around the lanes
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# pins, in the order that the pin-order script gives and records
set pin_order_file $build/pin_order.txt
source scripts/pin_order.tcl

source flow/scan_swap.tcl

# The clock muxes' gates are clock selectors, not power gates: the swap gave every gate scan_en as its
# test enable, and theirs is tied low again.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] clock_mux_test_enable_tie]
set tie_net [odb::dbNet_create $block clock_mux_test_enable]
[$tie findITerm L] connect $tie_net
foreach gate $clock_mux_gates {
  set enable [[$block findInst $gate] findITerm SE]
  $enable disconnect
  $enable connect $tie_net
}

report_stage 2_floorplan
save_stage 2_floorplan
