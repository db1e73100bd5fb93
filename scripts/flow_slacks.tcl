# the flow's hold slack at FF in one mode (SLACK_MODE) against sign-off's on sign-off's worst
# hold ends of that mode (SLACK_SIGNOFF, its table of slacks), on the parasitics that the
# flow's last hold repair read (SLACK_SPEF), or on the router's own extraction (router)
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/spef_match.tcl

foreach name {SLACK_MODE SLACK_SIGNOFF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(SLACK_MODE)
set db_file $results_dir/11_eco.odb
if {[info exists ::env(SLACK_DB)]} {
  set db_file $::env(SLACK_DB)
}
set spef $results_dir/11_eco.spef
if {[info exists ::env(SLACK_SPEF)]} {
  set spef $::env(SLACK_SPEF)
}
set end_count 100
set limit 1.0
if {[info exists ::env(SLACK_LIMIT)]} {
  set limit $::env(SLACK_LIMIT)
}

# one corner and one mode, as sign-off times them
set timing_corners FF
read_db $db_file
read_corner_libraries
set ::clock_tree_built 1
read_sdc [mode_sdc_file $mode]
if {$spef eq "router"} {
  extract_wires $kit(rcx_rules)
} else {
  if {![file exists $spef]} {
    error "no SPEF $spef"
  }
  read_spef $spef
  check_spef_matches $spef
}
read_sdc [mode_sdc_file $mode]
if {$mode ne "func"} {
  foreach port {clk axi_clk} {
    set_disable_inferred_clock_gating [get_cells [[clock_mux $port] getName]]
  }
}

# sign-off's worst hold ends
set channel [open $::env(SLACK_SIGNOFF)]
set ends {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] eq {slack min hold}} {
    lappend ends [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5]]
  }
}
close $channel
if {[llength $ends] < $end_count} {
  error "$::env(SLACK_SIGNOFF) holds [llength $ends] hold slacks, fewer than $end_count"
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$end_count - 1}]]

set largest 0.0
set largest_end ""
set over 0
foreach end $ends {
  lassign $end signoff_slack name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "sign-off's end $name is not in the layout"
  }
  set flow_slack [get_property $pin slack_min]
  if {$flow_slack in {INF -INF}} {
    error "the flow finds no hold check at $name"
  }
  set difference [expr {$flow_slack - $signoff_slack}]
  if {abs($difference) > $limit} {
    incr over
  }
  if {$largest_end eq "" || abs($difference) > abs($largest)} {
    set largest $difference
    set largest_end [format "%s (flow %.2f, sign-off %.2f ps)" $name $flow_slack $signoff_slack]
  }
}
set verdict [expr {$over > 0 ? "FAIL" : "PASS"}]
puts [format "%s flow_slacks %s FF: %d of sign-off's worst %d hold ends over %.1f ps apart, largest %+.2f ps at %s, parasitics %s" \
  $verdict $mode $over $end_count $limit $largest $largest_end $spef]
