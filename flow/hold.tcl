source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_steps.tcl
set eco_stage hold

# One corner a session (FLOW_HOLD_CORNER, FF unless set), as sign-off times hold. With the
# slow corner loaded beside the fast one, the port budgets' reference register is the one
# nearest the mean over both corners, which put input ends up to 1.4 ps apart from
# sign-off's. The rules run a session at SS first: with the receive registers' lead as
# built, an input end missed hold at SS by 0.002 ps (S30) while FF was met.
set timing_corners [database_from FLOW_HOLD_CORNER FF]
set hold_name [database_from FLOW_HOLD_NAME 11_eco]
open_routed [database_from FLOW_HOLD_INPUT $results_dir/11_eco_slew.odb]

set hold_added [repair_hold_on_signoff_parasitics $hold_name $signoff_hold_margin 3]
puts "hold: [llength $hold_added] hold buffers added on sign-off's parasitics"
report_scene_slacks
write_final $hold_name.odb
