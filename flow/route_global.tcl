source [file dirname [info script]]/settings.tcl

read_db $results_dir/7_cts.odb
read_corner_libraries
read_built_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each route is judged from its own report. Edges over the adjusted capacity that still
# have free tracks are only reported; any edge without a free track stops the run.
proc route_without_overflow {args} {
  lassign [global_route_overflow {*}$args] adjusted real
  puts "route_global: overflow $real, $adjusted edges over the adjusted capacity"
  if {$real > 0} {
    error "global route left an overflow of $real"
  }
}

# first route, judged for overflow before any repair
route_without_overflow -congestion_iterations $route_congestion_iterations -congestion_report_file $results_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints_again
report_corners

# repair on the routes, then route the whole design again
repair_design -slew_margin $slew_margin

# hold buffers from the placement estimate that now cost setup on the long routes go,
# and hold repair below puts back what the routed wires still need
set late_hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/Y]
  if {$pin ne "" && [get_property $pin slack_max] < 0 && [get_property $pin slack_min] > $hold_margin} {
    lappend late_hold_buffers [$inst getName]
  }
}
puts "route_global: [llength $late_hold_buffers] hold buffers on late paths removed"
if {[llength $late_hold_buffers] > 0} {
  remove_buffers {*}$late_hold_buffers
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
route_without_overflow -congestion_iterations $route_congestion_iterations -congestion_report_file $results_dir/8_congestion_repaired.rpt -verbose

check_placement -verbose
estimate_parasitics -global_routing
read_constraints_again
report_corners

write_db $results_dir/8_route_global.odb
write_def $results_dir/8_route_global.def
