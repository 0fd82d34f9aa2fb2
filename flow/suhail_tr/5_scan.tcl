source flow/common.tcl
source flow/suhail_tr/settings.tcl
load_stage 4_place

source flow/suhail_tr/scan_chains.tcl

# The top chains' first and last flops go to their pins, as the stream registers do; legalizing puts
# them in the nearest free sites.
source flow/suhail_tr/stream_bank.tcl
set scan_ends {}
set first_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]] 0 0]
foreach port_index $scan_ports {
  foreach name [list "scan_in\[$port_index\]" "scan_out\[$port_index\]"] {
    set bterm [$block findBTerm $name]
    set flop [lindex [port_cells $bterm] end]
    if {[$flop getPlacementStatus] eq "FIRM"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set width [[$flop getMaster] getWidth]
    $flop setOrient [$first_row getOrient]
    $flop setLocation [expr {$pin_x - $width / 2}] [[$first_row getBBox] yMin]
    lappend scan_ends $flop
  }
}

# buffers at the ports, then slew, load and fanout repair, scan_en's tree among them
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement
check_placement

# the chain ends stay at their pins through clock tree and timing repair, as the bank does
foreach flop $scan_ends {
  $flop setPlacementStatus FIRM
}

report_stage 5_scan
save_stage 5_scan
