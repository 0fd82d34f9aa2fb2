source flow/suhail_tr/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_finish"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/suhail_tr.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/$stage.def

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 0.25 $picture
