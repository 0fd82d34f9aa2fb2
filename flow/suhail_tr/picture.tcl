source flow/suhail_tr/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_finish"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/suhail_tr.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build/$stage.def

# the M9 supply straps hide the layout, so the picture leaves them out
save_image -resolution 0.8 -display_option {Layers/M9 false} $picture
