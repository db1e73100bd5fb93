# hand-off views of the routed block, one step a session:
#   VIEW_STEP=lef            abstract LEF
#   VIEW_STEP=lib            timing model of one corner (VIEW_CORNER SS, TT or FF)
#   VIEW_STEP=spef_sdc       parasitics and the constraints as the layout is timed with them
# Each corner's model is written in a session that holds only that corner's libraries, so
# that no corner's delays leak into another's view.
source [file dirname [info script]]/settings.tcl

set view_input $results_dir/11_eco.odb
if {[info exists ::env(FLOW_VIEW_INPUT)]} {
  set view_input $::env(FLOW_VIEW_INPUT)
}
set views_dir $results_dir/views
if {[info exists ::env(FLOW_VIEWS)]} {
  set views_dir $::env(FLOW_VIEWS)
}
if {![info exists ::env(VIEW_STEP)]} {
  error "VIEW_STEP is not set"
}
set step $::env(VIEW_STEP)
file mkdir $views_dir

switch -- $step {
  lef {
    read_db $view_input
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  }
  lib {
    if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS TT FF}} {
      error "VIEW_CORNER must be SS, TT or FF"
    }
    set corner $::env(VIEW_CORNER)
    set timing_corners [list $corner]
    read_db $view_input
    read_corner_libraries
    # The model's arcs start at the ports. A driving cell at the clock port would add its
    # own delay to every arc, so the model is written from a run-time copy of the
    # constraints without set_driving_cell; the integrating level sets its own drivers.
    set model_sdc $views_dir/model_$corner.sdc
    set channel [open $sdc_file]
    set lines {}
    set dropped 0
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      lappend lines $line
    }
    close $channel
    if {$dropped == 0} {
      error "$sdc_file has no set_driving_cell line; the model copy would equal it"
    }
    set channel [open $model_sdc w]
    puts $channel "# run-time copy of $sdc_file without set_driving_cell, written by flow/views.tcl"
    puts $channel [join $lines \n]
    close $channel
    set ::clock_tree_built 1
    read_sdc $model_sdc
    extract_wires $kit(rcx_rules)
    read_sdc $model_sdc
    write_timing_model -corner [string tolower $corner] -library_name ${design_name}_$corner \
      $views_dir/${design_name}_$corner.lib
  }
  spef_sdc {
    set timing_corners {SS}
    read_db $view_input
    read_corner_libraries
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_shift_constraints
    # the kit has one set of extraction rules, so one SPEF serves every corner
    extract_and_read
    write_spef $views_dir/$design_name.spef
    write_sdc -mode func -digits 3 $views_dir/${design_name}_func.sdc
    write_sdc -mode shift -digits 3 $views_dir/${design_name}_shift.sdc
  }
  default {
    error "unknown VIEW_STEP $step"
  }
}
