source flow/tr_lane/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_finish"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/tr_lane.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/$stage.def

# cells, clock nets and supplies; the signal wiring would hide the floorplan
save_image -resolution 0.22 -display_option {Nets/Signal false} -display_option {Nets/Power true} \
  -display_option {Nets/Clock true} $picture
