source [file dirname [info script]]/settings.tcl

read_db $results_dir/5_scan_stitch.odb
read_libraries
read_checked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

check_placement -verbose
check_macros
check_supplies 0

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -digits 1
report_wns
report_tns
report_design_area

write_db $results_dir/6_place_detail.odb
write_def $results_dir/6_place_detail.def
write_verilog $results_dir/6_place_detail.v
