# worst setup and hold of each mode and corner as the flow times the routed layout, on its
# own extraction, or on the SPEF files named in SLACK_SPEF_SS and SLACK_SPEF_FF
source [file dirname [info script]]/../flow/settings.tcl

set db_file $results_dir/11_eco.odb
if {[info exists ::env(SLACK_DB)]} {
  set db_file $::env(SLACK_DB)
}
if {[info exists ::env(SLACK_CORNERS)]} {
  set timing_corners $::env(SLACK_CORNERS)
}
read_db $db_file
read_corner_libraries
read_built_constraints
if {[info exists ::env(SLACK_SPEF_SS)]} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set corner [string toupper [regsub {^(shift|capture)_} $name {}]]
    set spef $::env(SLACK_SPEF_$corner)
    if {![file exists $spef]} {
      error "no SPEF $spef"
    }
    read_spef -corner $name $spef
  }
  read_constraints_again
  puts "parasitics: [join [lmap corner $timing_corners {set ::env(SLACK_SPEF_$corner)}] {, }]"
} else {
  extract_and_read
  puts "parasitics: the flow's extraction"
}
report_scene_slacks
