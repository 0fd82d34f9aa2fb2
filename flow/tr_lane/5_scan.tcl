source flow/common.tcl
source flow/tr_lane/settings.tcl
load_stage 4_place

source flow/scan_stitch.tcl

# buffers at the ports, then slew, load and fanout repair, scan_en's tree among them
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement

report_stage 5_scan
save_stage 5_scan
