source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def_file $results_dir/6_place_detail.def
if {[info exists ::env(LAYOUT_PICTURE_DEF)]} {
  set def_file $::env(LAYOUT_PICTURE_DEF)
}
read_def $def_file

set picture $results_dir/layout.png
if {[info exists ::env(LAYOUT_PICTURE)]} {
  set picture $::env(LAYOUT_PICTURE)
}

# macros, pins and the placement density; single cells are below a pixel at
# this width, and the supply mesh would hide them
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true}]

# on a routed design only the clock trees' wires are drawn over the density
if {[info exists ::env(LAYOUT_PICTURE_NETS)] && $::env(LAYOUT_PICTURE_NETS) eq "clock"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock true}
}
save_image -width 800 {*}$options $picture
puts "layout picture: $picture"
