source flow/common.tcl
source flow/tr_lane/settings.tcl
load_stage 3_pdn

# first placement, before the scan chains are stitched
global_placement -timing_driven -routability_driven -density $place_density

report_stage 4_place
save_stage 4_place
