source [file dirname [info script]]/../flow/settings.tcl

set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
set db_file $results_dir/11_eco.odb
if {[info exists ::env(CHECK_DB)]} {
  set db_file $::env(CHECK_DB)
}
set chain_file $results_dir/7_scan_chains.txt
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
}

set timing_corners [list $corner]
read_db $db_file
read_corner_libraries
set constraints [mode_sdc_file func]
set ::clock_tree_built 1
read_sdc $constraints
extract_wires $kit(rcx_rules)
read_sdc $constraints
unset_timing_derate

# register groups as the clock-tree stage forms them
proc data_ports {direction} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_name $port]
    if {$name in {clk axi_clk scan_clk test_mode scan_enable} || $name in $::reset_ports ||
        [string match scan_* $name]} {
      continue
    }
    lappend ports $port
  }
  return $ports
}
proc scan_flop {cell} {
  return [string match SDFH* [get_property $cell ref_name]]
}
set receive_cells {}
foreach cell [get_fanout -from [data_ports input] -endpoints_only -only_cells] {
  if {[scan_flop $cell]} {
    dict set receive_cells [get_full_name $cell] 1
  }
}
set output_cells {}
foreach cell [get_fanin -to [data_ports output] -startpoints_only -only_cells] {
  if {[scan_flop $cell] && ![dict exists $receive_cells [get_full_name $cell]]} {
    dict set output_cells [get_full_name $cell] 1
  }
}
set channel [open $chain_file]
set chain_ends 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^chain \d+ clock \S+ length \d+ first (\S+) last (\S+)$} $line -> first last]} {
    error "unparsed line in $chain_file: $line"
  }
  foreach end [list $first $last] {
    set name [string map {\\[ [ \\] ]} $end]
    if {![dict exists $receive_cells $name]} {
      dict set output_cells $name 1
    }
    incr chain_ends
  }
}
close $channel
if {$chain_ends == 0} {
  error "$chain_file names no chain"
}

# each group's mean arrival against the mean of all the clock's registers, without derates
foreach clock {clk axi_clk} {
  set sums {all 0.0 receive 0.0 output 0.0 rest 0.0}
  set counts {all 0 receive 0 output 0 rest 0}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    if {![scan_flop $cell]} {
      continue
    }
    set name [get_full_name $cell]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[dict exists $receive_cells $name]} {
      set group receive
    } elseif {[dict exists $output_cells $name]} {
      set group output
    } else {
      set group rest
    }
    foreach key [list all $group] {
      dict set sums $key [expr {[dict get $sums $key] + $arrival}]
      dict incr counts $key
    }
  }
  if {[dict get $counts all] == 0} {
    error "no scan flip-flops on $clock"
  }
  set mean [expr {[dict get $sums all] / [dict get $counts all]}]
  foreach group {receive output rest} {
    set count [dict get $counts $group]
    if {$count == 0} {
      puts [format "group %s %s %s: no registers" $clock $corner $group]
      continue
    }
    set group_mean [expr {[dict get $sums $group] / $count}]
    puts [format "group %s %s %s: %d registers, mean %.1f ps, %+.1f ps against the mean of all %d (%.1f ps)" \
      $clock $corner $group $count $group_mean [expr {$group_mean - $mean}] [dict get $counts all] $mean]
  }
}
