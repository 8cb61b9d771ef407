# Picture of a saved vtm_top stage, from its DEF

source [file dirname [info script]]/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs [list $lane_lef]] {
  read_lef $lef
}
read_def $build_dir/$::env(TOP_FROM).def

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $::env(PICTURE_LAYERS)} {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width 2400 {*}$options $build_dir/$::env(TOP_FROM).png
