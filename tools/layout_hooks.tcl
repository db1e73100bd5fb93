# the router's own commands and options, behind the procs that the layout scripts call

# wires extracted with the kit's rules, annotated for timing
proc extract_wires {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

proc route_detail_within {report seconds} {
  detailed_route -output_drc $report -droute_time_limit $seconds -verbose 1
}

# violations left on the routes, counted from the router's own check
proc count_route_violations {report} {
  utl::teeStringBegin
  detailed_route -check_only -output_drc $report
  set log [utl::teeStringEnd]
  set count ""
  foreach {line number} [regexp -all -inline {Number of violations = (\d+)} $log] {
    set count $number
  }
  if {$count eq ""} {
    error "the router's check gave no count"
  }
  return $count
}

# timing repair on extracted routes, routed again where it changed cells
# Hold repair pads only the ends that miss the margin, not those that meet it narrowly.
proc repair_on_routes {setup_margin hold_margin slew_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin] -extract_args [list -ext_model_file $rules] \
    -hold_args [list -hold_missed_only]
}

proc repair_hold_missed {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent
}

# repair that leaves every unchanged cell where it stands
proc repair_timing_in_place {args} {
  repair_timing {*}$args -skip_cell_moves -skip_placing_again
}

# global route, judged from its own report: {adjusted real}, the overflow against the
# adjusted capacity and the part of it that has no free track left
proc global_route_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set adjusted ""
  foreach {line total} [regexp -all -inline -line {^Total\s.*/\s*(\d+)\s*$} $log] {
    set adjusted $total
  }
  if {$adjusted eq "" && [string match "*stored no congestion markers*" $log]} {
    set adjusted 0
  }
  if {$adjusted eq ""} {
    error "the global route's report gave no overflow"
  }
  set real $adjusted
  foreach {line edges} [regexp -all -inline -line {(\d+) gcell edges exceed the adjusted capacity.*$} $log] {
    set adjusted [expr {max($adjusted, $edges)}]
    set real [expr {[string match "*all have free tracks*" $line] ? 0 : $adjusted}]
  }
  return [list $adjusted $real]
}

proc repair_hold_in_place {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# a gate's inputs that carry one signal are timed one by one, as sign-off's timer does;
# OpenROAD, which runs the floorplan check on these settings, times them so already
proc time_inputs_apart {} {
  if {[info commands set_joint_inputs] ne ""} {
    set_joint_inputs 0
  }
}
