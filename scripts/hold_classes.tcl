# hold buffers of a layout (HOLD_DB) by the class of the endpoints that they pad, with the
# hold timing of each class at one corner (HOLD_CORNER, default FF) in one mode (HOLD_MODE),
# on the parasitics of HOLD_SPEF where it is set
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/spef_match.tcl

foreach name {HOLD_DB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner FF
if {[info exists ::env(HOLD_CORNER)]} {
  set corner $::env(HOLD_CORNER)
}
set mode func
if {[info exists ::env(HOLD_MODE)]} {
  set mode $::env(HOLD_MODE)
}
set sample_paths 3

read_db $::env(HOLD_DB)
foreach lib [concat $kit(lib,$corner,LVT) $kit(lib,$corner,RVT) $kit(lib,$corner,SLVT) $kit(macro_libs)] {
  read_liberty $lib
}
check_macro_flags
set constraints [mode_sdc_file $mode]
set ::clock_tree_built 1
read_sdc $constraints
set_estimate_rc
if {[info exists ::env(HOLD_ESTIMATE)]} {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -$::env(HOLD_ESTIMATE)
} elseif {[info exists ::env(HOLD_SPEF)]} {
  if {![file exists $::env(HOLD_SPEF)]} {
    error "no SPEF $::env(HOLD_SPEF)"
  }
  read_spef $::env(HOLD_SPEF)
  check_spef_matches $::env(HOLD_SPEF)
} else {
  extract_wires $kit(rcx_rules)
}
# the port budgets take their reference pin from the extracted tree
read_sdc $constraints

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# sinks behind a hold buffer, through further hold buffers
proc sinks_of {inst} {
  set sinks {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# the first driver ahead of a hold buffer that is no hold buffer, or the port
proc source_of {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![is_hold $inst]} {
      if {[string match input* [$inst getName]]} {
        return port
      }
      return [$inst getName]
    }
  }
}

proc gated_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return 0
  }
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc behind_gate {sinks} {
  foreach sink $sinks {
    if {[gated_clock [$sink getInst]]} {
      return 1
    }
  }
  return 0
}

proc class_of {inst} {
  set sinks [sinks_of $inst]
  if {[source_of $inst] eq "port"} {
    return [list [expr {[behind_gate $sinks] ? "port_gated" : "port_free"}] $sinks]
  }
  foreach sink $sinks {
    if {[[$sink getMTerm] getName] eq "SI"} {
      return [list scan_hop $sinks]
    }
  }
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      return [list sram_pin $sinks]
    }
  }
  return [list [expr {[behind_gate $sinks] ? "gated" : "other"}] $sinks]
}

set classes {port_gated port_free scan_hop sram_pin gated other}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set endpoints($class) {}
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  lassign [class_of $inst] class sinks
  incr count($class)
  incr total
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  foreach sink $sinks {
    dict set endpoints($class) "[[$sink getInst] getName]/[[$sink getMTerm] getName]" 1
  }
}

# mean clock arrival at the registers, the reference of the port budgets
proc mean_arrival {clock} {
  set sum 0.0
  set pins 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr pins
  }
  return [expr {$pins > 0 ? $sum / $pins : 0.0}]
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set mean($clock) [mean_arrival $clock]
}

puts [format "hold buffers of %s, %s at %s" $::env(HOLD_DB) $mode $corner]
puts [format "%-14s %8s %10s %10s %8s %12s %12s %12s" class buffers area_um2 endpoints per_end slack_min_ps clock_late_ps worst_ps]
set total_area 0.0
foreach class $classes {
  set names [dict keys $endpoints($class)]
  set slack_sum 0.0
  set worst ""
  set offset_sum 0.0
  set offsets 0
  set timed 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack eq "-INF"} {
      continue
    }
    incr timed
    set slack_sum [expr {$slack_sum + $slack}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set clock_pin [get_pins -quiet [file dirname $name]/CLK]
    if {$clock_pin ne ""} {
      set clock [get_property $clock_pin clocks]
      if {[llength $clock] == 1} {
        set late [get_property $clock_pin arrival_max_rise]
        set offset_sum [expr {$offset_sum + $late - $mean([get_name $clock])}]
        incr offsets
      }
    }
  }
  set ends [llength $names]
  set total_area [expr {$total_area + $area($class)}]
  puts [format "%-14s %8d %10.1f %10d %8.2f %12s %12s %12s" $class $count($class) $area($class) $ends \
    [expr {$ends > 0 ? double($count($class)) / $ends : 0.0}] \
    [expr {$timed > 0 ? [format %.1f [expr {$slack_sum / $timed}]] : "-"}] \
    [expr {$offsets > 0 ? [format %.1f [expr {$offset_sum / $offsets}]] : "-"}] \
    [expr {$worst ne "" ? [format %.1f $worst] : "-"}]]
}
puts [format "%-14s %8d %10.1f" total $total $total_area]
foreach clock $clocks {
  puts [format "mean clock arrival %s %.1f ps" $clock $mean($clock)]
}

# worst paths of each class, for their make-up
foreach class $classes {
  set names [lsort [dict keys $endpoints($class)]]
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin slack_min] ni {INF -INF}} {
      lappend pins [list [get_property $pin slack_min] $name]
    }
  }
  puts "paths of $class"
  foreach entry [lrange [lsort -real -index 0 $pins] 0 [expr {$sample_paths - 1}]] {
    report_checks -path_delay min -to [get_pins [lindex $entry 1]] -format full_clock_expanded -digits 1
  }
}
