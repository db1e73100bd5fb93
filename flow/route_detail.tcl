source [file dirname [info script]]/settings.tcl

read_db $results_dir/8_route_global.odb
read_corner_libraries
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $results_dir/9_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# timing on extracted wires, repaired and routed again where it misses
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $slew_margin] -extract_args [list -ext_model_file $kit(rcx_rules)]

puts "route_detail: [count_route_violations $results_dir/9_route_drc_check.rpt] violations"

extract_parasitics -ext_model_file $kit(rcx_rules) -for_timing
report_corners

write_db $results_dir/9_route_detail.odb
write_def $results_dir/9_route_detail.def
