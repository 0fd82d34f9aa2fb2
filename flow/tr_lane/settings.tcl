set design tr_lane
set build $::env(LANE_BUILD)
set sdc constraints/tr_lane/flow.sdc

# kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib]
set corner_libs [dict create \
  ss [glob $::env(KIT_LIB_DIR)/*_SS_*.lib] \
  tt [glob $::env(KIT_LIB_DIR)/*_TT_*.lib] \
  ff [glob $::env(KIT_LIB_DIR)/*_FF_*.lib]]
set layout_corners {ss ff}
set rc_script $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules
set gds_cells [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set layout_tech $platform/KLayout/asap7.lyt

# floorplan
set site asap7sc7p5t
set die_width 75.168
set die_height 96.12
# The core spans the die's width, so that the SRAM can sit flush with its east edge, and stops a row
# short of the south and north edges to keep the rails inside the die.
set core_inset 0.27
set sram_master fakeregfile_128x64
set sram_bottom 2.16
set sram_halo 2.16
set sram_side_width 6.0
set sram_side_density 50
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_length 0.24
set pin_edge_clearance 0.5
set pin_strap_clearance 0.2

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set sram_strap5 {width 0.12 spacing 0.072 pitch 2.4 offset 0.6}
set sram_edge_strap_gap 0.45

# placement
set place_density 0.62
set dont_use_cells {*xp*_ASAP7_75t_* SDF*x4* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG*DC_*}

# scan
set scan_chains 4
set scan_port_clock clk_lane
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_exclude {}

# clock tree
set clock_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_pad_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_pad_step 24

# repair
set setup_margin 10
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_L
# At g1125, with switching neighbours counted, the repairs on global routes took the lane from 20% SLVT
# cells after the tree to 27.1% against 25%. From global routing on they size with LVT and RVT only.
set repair_dont_use {*_ASAP7_75t_SL}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# finish
set fill_cells [concat {*}[lmap vt {L R SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt }]]
