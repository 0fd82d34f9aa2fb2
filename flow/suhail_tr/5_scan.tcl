source flow/common.tcl
source flow/suhail_tr/settings.tcl
load_stage 4_place

source flow/suhail_tr/scan_chains.tcl

# buffers at the ports, then slew, load and fanout repair, scan_en's tree among them
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement
check_placement

report_stage 5_scan
save_stage 5_scan
