source [file dirname [info script]]/settings.tcl

read_db $results_dir/3_scan_swap.odb
read_libraries
read_checked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

check_constrained 1
check_macros
check_supplies 1

# scan_enable gets its own tree once the chains are stitched
[[[ord::get_db_block] findBTerm scan_enable] getNet] setDoNotTouch 1

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1
report_wns
report_tns
report_design_area

write_db $results_dir/4_place_global.odb
write_def $results_dir/4_place_global.def
