source [file dirname [info script]]/../flow/settings.tcl

set started [clock milliseconds]
set corner TT
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
set db_file $results_dir/11_eco.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
set constraints [mode_sdc_file shift]
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
set parasitics extract
if {[info exists ::env(CHECK_PARASITICS)]} {
  set parasitics $::env(CHECK_PARASITICS)
}

# A warning while reading means a line that did not take effect. STA-7710 is let pass: it
# comes from the timing that the port budgets start on a built tree, where the port clk is
# data into its clock mux and reaches the reference pin.
proc read_mode_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file cannot be read: $message"
  }
  set warnings [regexp -all -line {^\[WARNING (?!STA-7710\])} $log]
  if {$warnings > 0} {
    error "$file: $warnings warnings while reading the constraints"
  }
}

proc tree_cell_kind {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::tree_kinds $master]} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      error "no timing view of $master"
    }
    set kind load
    if {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    }
    dict set ::tree_kinds $master $kind
  }
  return [dict get $::tree_kinds $master]
}

proc load_class {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property $pin lib_pin_name] eq "SE"} {
    if {[string match SDF* $master]} {
      return flop
    }
    if {[string match ICG* $master]} {
      return gate
    }
  }
  return other
}

proc format_slack {entry} {
  if {[llength $entry] == 0} {
    return "no path"
  }
  lassign $entry slack endpoint
  return [format "worst %.1f ps at %s" $slack $endpoint]
}

# keeps the lower slack of {slack endpoint} under key
proc note_worst {variable key slack endpoint} {
  upvar $variable worst
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $endpoint]
  }
}

try {
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  if {$parasitics ni {extract placement}} {
    error "CHECK_PARASITICS is extract or placement, not $parasitics"
  }
  if {![file exists $db_file]} {
    error "no database $db_file"
  }
  if {![file exists $constraints]} {
    error "no constraints $constraints"
  }

  set timing_corners [list $corner]
  read_db $db_file
  read_corner_libraries

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # parasitics and constraints
  # A placed database has neither clock tree nor wires, so it is timed with ideal clocks
  # on placement estimates. The port budgets take their reference pin from the built tree,
  # so on a routed database the constraints are read again after the extraction.
  if {$parasitics eq "extract"} {
    if {!$routed} {
      error "$db_file has no routed wires to extract (CHECK_PARASITICS=placement times a placed database)"
    }
    set ::clock_tree_built 1
    read_mode_constraints $constraints
    extract_wires $kit(rcx_rules)
    read_mode_constraints $constraints
    set timing_basis "extracted wires, propagated clocks"
  } else {
    read_mode_constraints $constraints
    set_estimate_rc
    estimate_parasitics -placement
    set timing_basis "placement estimates, ideal clocks"
  }
  puts "timing $corner: $constraints on $db_file, $timing_basis"

  # loads behind the buffer and inverter tree
  set port [get_ports -quiet scan_enable]
  if {$port eq ""} {
    error "no port scan_enable"
  }
  set pending [get_nets -quiet -of_objects $port]
  set seen {}
  set tree_kinds {}
  set tree_counts {buffer 0 inverter 0}
  set loads {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set kind [tree_cell_kind $cell]
      if {$kind eq "load"} {
        lappend loads $pin
        continue
      }
      dict incr tree_counts $kind
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pending {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  if {[llength $loads] == 0} {
    error "scan_enable has no loads"
  }

  set classes {flop gate other}
  set class_names {flop "scan flip-flop SE" gate "clock gate SE" other "other logic"}
  set class_counts {flop 0 gate 0 other 0}
  set load_classes {}
  set other_masters {}
  foreach pin $loads {
    set class [load_class $pin]
    dict set load_classes [get_full_name $pin] $class
    dict incr class_counts $class
    if {$class eq "other"} {
      dict incr other_masters "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    }
  }
  puts [format "loads %s: %d pins behind %d buffers and %d inverters" $corner [llength $loads] \
    [dict get $tree_counts buffer] [dict get $tree_counts inverter]]
  set summary [join [lmap class $classes {format "%d %s" [dict get $class_counts $class] [dict get $class_names $class]}] ", "]
  puts "loads $corner: $summary"
  if {[dict size $other_masters] > 0} {
    puts "loads $corner other logic: [join [lmap {name count} $other_masters {format "%s %d" $name $count}] {, }]"
  }

  # worst path from the port to every endpoint
  # A path through other logic ends at the pin behind it (an SRAM enable, say), so such a
  # load counts as timed when it lies on one of the paths, and any load that no worst path
  # passes is asked for alone with -through.
  set path_limit [expr {4 * [llength $loads] + 1000}]
  set timed {max {} min {}}
  set worst {}
  set other_ends {}
  foreach side {max min} {
    set ends [find_timing_paths -from $port -path_delay $side \
      -group_path_count $path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $path_limit} {
      error "$side paths reached the limit of $path_limit, so some endpoints may be missing"
    }
    foreach end $ends {
      if {[$end is_unconstrained]} {
        continue
      }
      set endpoint_pin [get_property $end endpoint]
      set endpoint [get_full_name $endpoint_pin]
      set slack [get_property $end slack]
      note_worst worst $side $slack $endpoint
      if {[dict exists $load_classes $endpoint]} {
        dict set timed $side $endpoint 1
        note_worst worst "$side [dict get $load_classes $endpoint]" $slack $endpoint
        continue
      }
      foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[dict exists $load_classes $name]} {
          dict set timed $side $name 1
          note_worst worst "$side [dict get $load_classes $name]" $slack $endpoint
        }
      }
      set endpoint_cell [get_cells -quiet -of_objects $endpoint_pin]
      if {$endpoint_cell eq ""} {
        dict set other_ends $side $endpoint "output port"
      } else {
        dict set other_ends $side $endpoint "[get_property $endpoint_cell ref_name]/[get_property $endpoint_pin lib_pin_name]"
      }
    }

    foreach pin $loads {
      set name [get_full_name $pin]
      if {[dict exists $timed $side $name] || [dict get $load_classes $name] ne "other"} {
        continue
      }
      foreach end [find_timing_paths -from $port -through $pin -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        dict set timed $side $name 1
        note_worst worst "$side other" [get_property $end slack] $endpoint
      }
    }
  }

  # timed loads and slack by class
  set untimed {max {} min {}}
  foreach pin $loads {
    set name [get_full_name $pin]
    foreach side {max min} {
      if {![dict exists $timed $side $name]} {
        dict lappend untimed $side $name
      }
    }
  }
  foreach class $classes {
    set total [dict get $class_counts $class]
    if {$total == 0} {
      continue
    }
    set parts {}
    foreach side {max min} label {setup hold} {
      set missing 0
      foreach name [dict get $untimed $side] {
        if {[dict get $load_classes $name] eq $class} {
          incr missing
        }
      }
      set entry [expr {[dict exists $worst "$side $class"] ? [dict get $worst "$side $class"] : {}}]
      lappend parts [format "%s %d of %d, %s" $label [expr {$total - $missing}] $total [format_slack $entry]]
    }
    puts "timed $corner [dict get $class_names $class]: [join $parts {; }]"
  }
  foreach side {max min} label {setup hold} {
    if {[dict exists $other_ends $side]} {
      set counts {}
      foreach pin_kind [dict values [dict get $other_ends $side]] {
        dict incr counts $pin_kind
      }
      puts "ends $corner $label behind other logic: [join [lmap {name count} $counts {format "%s %d" $name $count}] {, }]"
    }
  }
  foreach side {max min} label {setup hold} {
    set entry [expr {[dict exists $worst $side] ? [dict get $worst $side] : {}}]
    puts "slack $corner $label: [format_slack $entry]"
  }

  set time_taken [expr {([clock milliseconds] - $started) / 1000.0}]
  puts [format "time %s: %.0f s" $corner $time_taken]
  set missing_setup [llength [dict get $untimed max]]
  set missing_hold [llength [dict get $untimed min]]
  if {$missing_setup > 0 || $missing_hold > 0} {
    set examples [lsort -unique [concat [lrange [dict get $untimed max] 0 4] [lrange [dict get $untimed min] 0 4]]]
    puts [format "FAIL scan_enable %s: of %d loads %d are not timed for setup and %d not for hold in %s, such as %s" \
      $corner [llength $loads] $missing_setup $missing_hold $constraints [join $examples {, }]]
    exit 1
  }
  puts "PASS scan_enable $corner: all [llength $loads] loads timed for setup and hold ($summary)"
} on error {message} {
  puts "FAIL scan_enable $corner: $message"
  exit 1
}
