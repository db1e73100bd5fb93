source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/6_place_detail.def

set picture $results_dir/layout.png
if {[info exists ::env(LAYOUT_PICTURE)]} {
  set picture $::env(LAYOUT_PICTURE)
}

# macros, pins and the placement density; single cells are below a pixel at
# this width, and the supply mesh would hide them
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $picture
puts "layout picture: $picture"
