source flow/common.tcl
source flow/tr_lane/settings.tcl

read_kit $layout_corners
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc
set_wires
set_dont_use $dont_use_cells

# outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The SRAM sits flush with the east edge at the south end, R0, so that its west pins face the lane's
# logic and its read data lie next to the south pins.
set sram [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set sram_left [expr {$die_width - $sram_width}]
place_macro -macro_name [get_full_name $sram] -location [list $sram_left $sram_bottom] -orientation R0
set sram_inst [[ord::get_db_block] findInst [get_full_name $sram]]
$sram_inst setPlacementStatus FIRM

# taps, with rows cut around the SRAM
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Hold into the SRAM needs a few buffers on every input at the fast corner, so the strip in front of
# its pins is kept at half density. It stops short of the row ends, whose fixed end caps it must not cover.
set strip_right [expr {$sram_left - $sram_halo - 0.5}]
create_blockage -region [list [expr {$strip_right - $sram_side_width}] $sram_bottom $strip_right [expr {$sram_bottom + $sram_height}]] \
  -max_density $sram_side_density

source flow/tr_lane/pins.tcl
source flow/scan_swap.tcl

report_stage 2_floorplan
save_stage 2_floorplan
