source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_steps.tcl
set eco_stage hold

# One corner, FF, as sign-off times hold. With the slow corner loaded beside it, the port
# budgets' reference register is the one nearest the mean over both corners, which put
# input ends up to 1.4 ps apart from sign-off's.
set timing_corners FF
set hold_name [database_from FLOW_HOLD_NAME 11_eco]
open_routed [database_from FLOW_HOLD_INPUT $results_dir/11_eco_slew.odb]

set hold_added [repair_hold_on_signoff_parasitics $hold_name $signoff_hold_margin 3]
puts "hold: [llength $hold_added] hold buffers added on sign-off's parasitics"
report_scene_slacks
write_final $hold_name.odb
