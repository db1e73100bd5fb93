source [file dirname [info script]]/settings.tcl

read_db $results_dir/8_route_global.odb
read_corner_libraries
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

route_detail_within $results_dir/9_route_drc.rpt $route_time_limit

# timing on extracted wires, repaired and routed again where it misses
extract_and_read
repair_on_routes $setup_margin $routed_hold_margin $slew_margin $kit(rcx_rules)

puts "route_detail: [count_route_violations $results_dir/9_route_drc_check.rpt] violations"

extract_and_read
report_corners

write_db $results_dir/9_route_detail.odb
write_def $results_dir/9_route_detail.def
