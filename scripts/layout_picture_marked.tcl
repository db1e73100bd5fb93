source [file dirname [info script]]/../flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_PICTURE_DEF)

# marked cells, one name a line, highlighted by exact name
set channel [open $::env(LAYOUT_PICTURE_MARKED)]
set names [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {[llength $names] == 0} {
  error "no cells to mark in $::env(LAYOUT_PICTURE_MARKED)"
}
set block [ord::get_db_block]
set missing [lmap name $names {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
if {[llength $missing] > 0} {
  error "marked cells not in the layout: [lrange $missing 0 4]"
}
# select needs the GUI, so the picture marks the cells by drawing them alone: every other
# standard cell and every wire leave the copy read here, and the macros and pins stay
set marked {}
foreach name $names {
  dict set marked $name 1
}
set left 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $marked [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr left
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "layout picture: $left other standard cells and every wire left out"

set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} false}]
save_image -width 1600 {*}$options $::env(LAYOUT_PICTURE)
puts "layout picture: $::env(LAYOUT_PICTURE), [llength $names] cells marked"
