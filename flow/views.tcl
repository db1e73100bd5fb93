# hand-off views of the routed block, one step a session:
#   VIEW_STEP=lef            abstract LEF
#   VIEW_STEP=lib            timing model of one mode and corner (VIEW_MODE func, shift or
#                            capture, VIEW_CORNER SS, TT or FF)
#   VIEW_STEP=spef_sdc       parasitics and the constraints of every mode as the layout is
#                            timed with them
# Each model is written in a session that holds only its corner's libraries and its mode's
# constraints, so that no corner's delays and no other mode's clocks leak into it.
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
    if {![info exists ::env(VIEW_MODE)] || $::env(VIEW_MODE) ni [concat func $test_modes]} {
      error "VIEW_MODE must be one of func $test_modes"
    }
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set timing_corners [list $corner]
    read_db $view_input
    read_corner_libraries
    # The model's arcs start at the ports. A driving cell at the clock port would add its
    # own delay to every arc, so the model is written from a run-time copy of the
    # constraints without set_driving_cell; the integrating level sets its own drivers.
    set mode_sdc [mode_sdc_file $mode]
    set model_sdc $views_dir/model_${mode}_$corner.sdc
    set channel [open $mode_sdc]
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
      error "$mode_sdc has no set_driving_cell line; the model copy would equal it"
    }
    set channel [open $model_sdc w]
    puts $channel "# run-time copy of $mode_sdc without set_driving_cell, written by flow/views.tcl"
    puts $channel [join $lines \n]
    close $channel
    # the session holds this mode alone, under the default mode's name
    set ::clock_tree_built 1
    read_sdc $model_sdc
    extract_wires $kit(rcx_rules)
    read_sdc $model_sdc
    # the functional models keep their names from before the test modes had models
    set model_name ${design_name}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
    write_timing_model -corner [string tolower $corner] -library_name $model_name $views_dir/$model_name.lib
  }
  spef_sdc {
    set timing_corners {SS}
    read_db $view_input
    read_corner_libraries
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_test_constraints
    # the kit has one set of extraction rules, so one SPEF serves every corner
    extract_and_read
    write_spef $views_dir/$design_name.spef
    foreach mode [concat func $test_modes] {
      write_sdc -mode $mode -digits 3 $views_dir/${design_name}_$mode.sdc
    }
  }
  default {
    error "unknown VIEW_STEP $step"
  }
}
