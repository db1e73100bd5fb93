source [file dirname [info script]]/settings.tcl

read_db $results_dir/4_place_global.odb
read_libraries
read_checked_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# clock domain of every scan flop
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach clock $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[info exists domain($inst)]} {
      error "[$inst getName] is clocked by $domain($inst) and $clock"
    }
    set domain($inst) $clock
  }
}
foreach clock $scan_clocks {
  set members($clock) {}
}
foreach inst $flops {
  if {![info exists domain($inst)]} {
    error "[$inst getName] is clocked by none of $scan_clocks"
  }
  lappend members($domain($inst)) $inst
}

# first stages of the reset synchronizers: D fed from a reset port through buffers at most
proc reset_port_behind {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::reset_ports} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {[llength $inputs] == 1 && [reset_port_behind [lindex $inputs 0] [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
set first_stages {}
foreach inst $flops {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL" && [reset_port_behind $data_net 4]} {
    lappend first_stages $inst
  }
}
puts "scan: reset synchronizer first stages [lmap inst $first_stages {$inst getName}]"

# chains shared out by flop count, the split whose longest chain is shortest, as that chain sets the shift time
proc balance_of {split} {
  set longest 0
  set spread 0.0
  foreach {clock chains} $split {
    set flops [llength $::members($clock)]
    set short [expr {$flops / $chains}]
    set long [expr {($flops + $chains - 1) / $chains}]
    set longest [expr {max($longest, $long)}]
    if {$long > 0} {
      set spread [expr {max($spread, double($long - $short) / $long)}]
    }
  }
  return [list $longest $spread]
}
proc splits {clocks chains} {
  if {[llength $clocks] == 1} {
    return [list [list [lindex $clocks 0] $chains]]
  }
  set found {}
  for {set count 1} {$count <= $chains - [llength $clocks] + 1} {incr count} {
    foreach rest [splits [lrange $clocks 1 end] [expr {$chains - $count}]] {
      lappend found [concat [list [lindex $clocks 0] $count] $rest]
    }
  }
  return $found
}
set best ""
foreach split [splits $scan_clocks $scan_chain_count] {
  lassign [balance_of $split] longest spread
  if {$best eq "" || $longest < $best_longest || ($longest == $best_longest && $spread < $best_spread)} {
    set best $split
    set best_longest $longest
    set best_spread $spread
  }
}
array set chain_count $best
set share [expr {double([llength $flops]) / $scan_chain_count}]
puts [format "scan: chains per clock %s, spread within a clock %.1f%%, longest chain %d against an even share of %.1f" \
  $best [expr {100 * $best_spread}] $best_longest $share]
if {$best_spread > $scan_balance || $best_longest > (1 + $scan_balance) * $share} {
  puts [format "scan: the clock domains allow no split within %.0f%%" [expr {100 * $scan_balance}]]
}

# stripes by x, each chain up its west half and down its east half, ends at the south edge
proc sort_by {axis insts} {
  set keyed [lmap inst $insts {list [lindex [location_of $inst] $axis] $inst}]
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}
set chains {}
foreach clock $scan_clocks {
  set sorted [sort_by 0 $members($clock)]
  set total [llength $sorted]
  for {set stripe 0} {$stripe < $chain_count($clock)} {incr stripe} {
    set begin [expr {$stripe * $total / $chain_count($clock)}]
    set end [expr {($stripe + 1) * $total / $chain_count($clock)}]
    set part [lrange $sorted $begin [expr {$end - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [sort_by 1 [lrange $part 0 [expr {$half - 1}]]] \
                      [lreverse [sort_by 1 [lrange $part $half end]]]]
    if {[lindex $order end] in $first_stages} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    set x_sum 0
    foreach inst $order {
      incr x_sum [lindex [location_of $inst] 0]
    }
    lappend chains [list [expr {$x_sum / [llength $order]}] $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# scan_out is tied off in the netlist: the tie cells and buffers that drove it go, and a
# buffer after each last flop drives the port
proc remove_if_dead {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
      $pin disconnect
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
      foreach driver $drivers {
        remove_if_dead $driver
      }
    }
  }
}

proc release_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers_only 1
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        set drivers_only 0
      }
    }
    if {$drivers_only} {
      set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
      foreach iterm [$old_net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $old_net
      foreach driver $drivers {
        remove_if_dead $driver
      }
    }
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

set buffer_master [$db findMaster $scan_buffer]
set report [open $results_dir/5_scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain x_mean clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }
  set out_net [release_port "scan_out\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lassign [location_of [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report "chain $index clock $clock length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  puts "scan: chain $index on $clock, [llength $order] flops"
  incr index
}
close $report

# scan_enable buffer tree, clusters by bisection up to the fanout
proc bisect {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# buffers that synthesis or placement put on scan_enable give way to the tree
proc enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        set sinks [concat $sinks [enable_sinks $output_net]]
        odb::dbNet_destroy $output_net
      }
      odb::dbInst_destroy $inst
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}
set enable_net [[$block findBTerm scan_enable] getNet]
$enable_net setDoNotTouch 0
set sinks {}
foreach iterm [enable_sinks $enable_net] {
  $iterm disconnect
  $iterm connect $enable_net
  lassign [location_of [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
}
puts "scan: scan_enable drives [llength $sinks] pins"
set level 0
while {[llength $sinks] > $scan_buffer_fanout} {
  set next {}
  set cluster_index 0
  foreach cluster [bisect $sinks $scan_buffer_fanout] {
    set name "scan_enable_${level}_$cluster_index"
    set net [odb::dbNet_create $block $name]
    set x_sum 0
    set y_sum 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set x [expr {$x_sum / [llength $cluster]}]
    set y [expr {$y_sum / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr cluster_index
  }
  puts "scan: scan_enable level $level, $cluster_index buffers"
  set sinks $next
  incr level
}

global_connect

check_constrained 0
check_macros
check_supplies 1

write_db $results_dir/5_scan_stitch.odb
write_def $results_dir/5_scan_stitch.def
write_verilog $results_dir/5_scan_stitch.v
