set design suhail_tr
set build $::env(TOP_BUILD)
set sdc constraints/suhail_tr/flow.sdc

# kit and lane views
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $::env(TOP_LANE_LEF)]
set macro_libs {}
set corner_libs [dict create \
  ss [concat [glob $::env(KIT_LIB_DIR)/*_SS_*.lib] $::env(TOP_LANE_LIB_SS)] \
  tt [concat [glob $::env(KIT_LIB_DIR)/*_TT_*.lib] $::env(TOP_LANE_LIB_TT)] \
  ff [concat [glob $::env(KIT_LIB_DIR)/*_FF_*.lib] $::env(TOP_LANE_LIB_FF)]]
set layout_corners {ss ff}
set rc_script $platform/setRC.tcl
set rc_rules $platform/rcx_patterns.rules
set gds_cells [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set layout_tech $platform/KLayout/asap7.lyt

# floorplan
set site asap7sc7p5t
set lane_master tr_lane
set lane_channel 12.0
set edge_margin 5.0
set south_rows 4
set band_least 50.0
set aspect_ratio 1.4
set lane_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set strap8 {width 0.288 spacing 2.412 pitch 5.4 offset 2.0}
# M9 allows straps of at most 2 um, so each rail's strap is a pair, 6 um apart. The grid builder
# drops a strap that lies within about 3 um of one it has already laid, so a third between them is lost.
set strap9 {width 1.8 spacing 9.0 pitch 21.6 offset 5.0}
set strap9_group {-3.0 3.0}
set landing7_width 0.544
set lane_grid_halo 1.0

# placement
set place_density 0.5
set bank_depth 8.0
set dont_use_cells {*xp*_ASAP7_75t_* SDF*x4* DFFHQx4_* DFFL* DHL* DLL* ICG*DC_*}

# scan
set scan_ports {32 33 34 35}
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_exclude {}
set clock_mux_gates {u_rate_mux.u_gate_0.u_cell u_rate_mux.u_gate_1.u_cell u_test_mux.u_gate_0.u_cell u_test_mux.u_gate_1.u_cell}
set tie_low_cell TIELOx1_ASAP7_75t_L
set clock_mux_places {
  u_rate_mux.u_gate_0.u_cell clk_a u_rate_mux.u_gate_1.u_cell clk_b u_rate_mux.u_join scan_clk
  u_test_mux.u_gate_1.u_cell scan_clk u_test_mux.u_gate_0.u_cell scan_clk u_test_mux.u_join scan_clk
}

# clock tree
set clock_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 80
set lane_node_buffer BUFx6f_ASAP7_75t_L
set spine_buffer BUFx16f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 18.0

# repair
set setup_margin 25
set hold_margin 10
set hold_buffer BUFx2_ASAP7_75t_L
# With switching neighbours counted, the repairs from global routing on took the top to 29.9% SLVT
# cells against 25%. They size with LVT and RVT cells only.
set repair_dont_use {*_ASAP7_75t_SL}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# finish
set fill_cells [concat {*}[lmap vt {L R SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt }]]
