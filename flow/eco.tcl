source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_steps.tcl

open_routed [database_from FLOW_ECO_INPUT $results_dir/10_final.odb]

# slews as sign-off's parasitics give them
read_signoff_parasitics 11_eco_start
file delete $results_dir/11_eco_start.def $results_dir/11_eco_start.spef

# slew limit of the slow libraries
set liberty_slew_limit ""
foreach lib [concat $kit(lib,SS,LVT) $kit(lib,SS,RVT) $kit(lib,SS,SLVT)] {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  foreach {line value} [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text] {
    if {$liberty_slew_limit eq "" || $value < $liberty_slew_limit} {
      set liberty_slew_limit $value
    }
  }
}
if {$liberty_slew_limit eq ""} {
  error "no max_transition in the slow libraries"
}
set slew_target [expr {$liberty_slew_limit * (1.0 - $slew_margin / 100.0)}]
puts [format "eco: Liberty slew limit %.0f ps, target %.0f ps" $liberty_slew_limit $slew_target]

# The scan controls are tied by case analysis in every mode, which leaves their nets without
# a transition, while sign-off judges slew on every net. The ties stay lifted to the end.
unset_case_analysis [get_ports {test_mode scan_enable scan_clk}]
foreach mode $test_modes {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_enable}]
}
set_mode func

# The SRAM pins are left out, because their views carry limits of their own.
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc slow_nets {limit} {
  set names {}
  foreach net [get_nets *] {
    if {[net_slew $net] > $limit} {
      lappend names [get_full_name $net]
    }
  }
  return $names
}

# clock-path limit of the constraints, met with the same margin
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp -line {^\s*set_max_transition\s+(\S+)\s+-clock_path} $sdc_text -> clock_slew_limit]} {
  error "$sdc_file sets no clock-path transition limit"
}
set clock_slew_target [expr {$clock_slew_limit * (1.0 - $slew_margin / 100.0)}]
puts [format "eco: clock-path slew limit %.0f ps, target %.0f ps" $clock_slew_limit $clock_slew_target]

# nets of the clock trees: those that CTS marked, and every net at a register's clock pin
proc clock_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set names [$net getName] 1
    }
  }
  foreach pin [all_registers -clock_pins] {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set names [get_full_name $net] 1
    }
  }
  return [dict keys $names]
}

proc slow_clock_nets {limit} {
  set names {}
  foreach name [clock_nets] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 1 && [net_slew $net] > $limit} {
      lappend names $name
    }
  }
  return $names
}

# nets over the limit, clock nets included; each net keeps the target of its own limit
set slow_nets [slow_nets $liberty_slew_limit]
set targets {}
foreach name $slow_nets {
  dict set targets $name $slew_target
}
# Clock nets are taken from the target up, since the typical corner's 60 ps of sign-off
# binds at about 76 ps at SS on the long leaf wires. Where the clock tree is held to the
# layout that the ECO starts from (FLOW_ECO_CLOCK_TREE_HELD=1), a clock net is mended only
# once it is over the constraints' limit itself, and the typical corner's limit is left to
# sign-off's clock slew check.
set clock_pick_limit $clock_slew_target
if {[info exists ::env(FLOW_ECO_CLOCK_TREE_HELD)] && $::env(FLOW_ECO_CLOCK_TREE_HELD) eq "1"} {
  set clock_pick_limit $clock_slew_limit
  puts [format "eco: the clock tree is held, so clock nets are mended only over %.0f ps" $clock_slew_limit]
}
foreach name [slow_clock_nets $clock_pick_limit] {
  if {![dict exists $targets $name]} {
    lappend slow_nets $name
  }
  dict set targets $name $clock_slew_target
}
puts "eco: [llength $slow_nets] nets over $liberty_slew_limit ps, or over $clock_pick_limit ps on the clock trees"
foreach name $slow_nets {
  puts [format "  %s %.1f ps" $name [net_slew [get_nets $name]]]
}

start_edit

# upsize each driver to the smallest size that meets the target
set block [ord::get_db_block]
set resized {}
foreach name $slow_nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "$name has [llength $driver] drivers"
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  set master [get_property $inst ref_name]
  set family [regsub {x[0-9p]+f?_} $master {x*_}]
  set sizes {}
  foreach cell [get_lib_cells */$family] {
    set cell_name [get_name $cell]
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $cell_name]} {
        set barred 1
      }
    }
    if {!$barred && [regexp {x([0-9]+)f?_} $cell_name -> drive]} {
      lappend sizes [list $drive $cell_name]
    }
  }
  regexp {x([0-9]+)f?_} $master -> present
  # the new wires come out a few ps slower than the estimate, so a size that keeps 5% in
  # hand is taken where one exists
  set chosen ""
  set fallback ""
  foreach size [lsort -integer -index 0 -unique $sizes] {
    lassign $size drive cell_name
    if {$drive <= $present} {
      continue
    }
    replace_cell $inst_name $cell_name
    set slew [net_slew $net]
    if {$slew <= 0.95 * [dict get $targets $name]} {
      set chosen $cell_name
      break
    }
    if {$fallback eq "" && $slew <= [dict get $targets $name]} {
      set fallback $cell_name
    }
  }
  if {$chosen eq "" && $fallback ne ""} {
    set chosen $fallback
    replace_cell $inst_name $chosen
  }
  if {$chosen eq ""} {
    replace_cell $inst_name $master
    puts [format "eco: no size of %s brings %s under %.0f ps, so it is buffered" $master $name [dict get $targets $name]]
    lappend unsized $name
    continue
  }
  puts [format "eco: %s %s -> %s, %.1f ps" $inst_name $master $chosen [net_slew $net]]
  lappend resized $inst_name
}

# nets that no size mends, mostly long wires, get buffers from the design repair
if {[info exists unsized]} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_design -slew_margin $slew_margin
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend resized [$inst getName]
    }
  }
  foreach name $unsized {
    puts [format "eco: %s now %.1f ps" $name [net_slew [get_nets $name]]]
  }
}

# legalize the resized cells with every other cell held in place
set held {}
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize_around $held

# nets of the resized and moved cells
set touched_nets {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set was_moved [expr {[dict get $locations $name] ne [$inst getLocation]}]
  if {$was_moved} {
    lappend moved $name
  }
  if {$name in $resized || $was_moved} {
    foreach net [signal_nets $inst] {
      dict set touched_nets [$net getName] $net
    }
  }
}
puts "eco: [llength $resized] cells resized, [llength $moved] moved, [dict size $touched_nets] nets to reroute"
set strays [lmap name $moved {expr {$name in $resized ? [continue] : $name}}]
if {[llength $strays] > 0} {
  error "legalization moved cells that were not resized: [lrange $strays 0 9]"
}

route_again $touched_nets 11_eco_drc.rpt
puts "eco: [refill_and_check 11_eco_drc_check.rpt] routing violations"

# crossing balance on the routes, then the spare hold buffers out, in the frozen flow alone
if {![info exists ::env(FLOW_ECO_INPUT)]} {
  balance_crossing_on_routes 11_eco_balance $crossing_balance_step 3
  read_signoff_parasitics 11_eco_spare
  file delete $results_dir/11_eco_spare.def $results_dir/11_eco_spare.spef
  start_edit
  set touched_nets [remove_spare_hold_buffers $signoff_hold_margin $spare_hold_rounds]
  route_again $touched_nets 11_eco_spare_drc.rpt
  puts "eco: [refill_and_check 11_eco_spare_drc_check.rpt] routing violations after the spare hold buffers"
}

# slews after the edit, on sign-off's parasitics and against the limits themselves, since
# the targets only kept a margin for the routes to come
read_signoff_parasitics 11_eco_slew
file delete $results_dir/11_eco_slew.def $results_dir/11_eco_slew.spef
foreach name $slow_nets {
  puts [format "eco: %s now %.1f ps" $name [net_slew [get_nets $name]]]
}
set left [concat [slow_nets $liberty_slew_limit] [slow_clock_nets $clock_slew_limit]]
puts "eco: [llength $left] nets over $liberty_slew_limit ps, or over $clock_slew_limit ps on the clock trees, after the edit"
if {[llength $left] > 0} {
  error "nets still over the slew limit: [lrange $left 0 9]"
}
report_scene_slacks

# the last hold repair follows in a session of its own (flow/hold.tcl)
write_db $results_dir/11_eco_slew.odb
