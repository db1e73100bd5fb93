# steps shared by the flow's ECO stage and the ECOs on a routed database, after settings.tcl
# Each ECO script names itself in eco_stage, which leads its log lines.

set eco_stage eco
set moved_share_limit 0.05

# the database that an environment variable names, or the default
proc database_from {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

proc need_update_kit {eco} {
  if {$::kit(variant) ne "update"} {
    error "the $eco ECO needs the update views, not $::kit(variant)"
  }
}

proc open_routed {db} {
  read_db $db
  read_corner_libraries
  read_built_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_stage_slack {label} {
  puts "$::eco_stage: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

proc is_fill {master_name} {
  foreach pattern $::filler_cells {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# every cell but fill: name -> {master location is_macro orientation}
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill [[$inst getMaster] getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [[$inst getMaster] isBlock] [$inst getOrient]]
  }
  return $cells
}

proc standard_cell_count {cells} {
  set count 0
  foreach {name entry} $cells {
    if {![lindex $entry 2]} {
      incr count
    }
  }
  return $count
}

proc banned_insts {} {
  set banned {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FA|HA|MAJ)} [[$inst getMaster] getName]]} {
      lappend banned $inst
    }
  }
  return $banned
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# open the edit
proc start_edit {} {
  remove_fillers
  global_route -start_incremental
}

# The caller locks every cell that must stay; they are released once the others are legal.
proc legalize_around {held} {
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# nets ({name net} pairs) routed again, the detailed route skipped where detail is 0
proc route_again {nets report {detail 1}} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {$detail} {
    route_detail_within $::results_dir/$report $::route_time_limit
  }
}

# refill and checks; returns the routing violations that the router's check counts
proc refill_and_check {report} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose
  check_supplies 0
  check_macros
  return [count_route_violations $::results_dir/$report]
}

proc check_moved_share {moved standard_cells} {
  set share [expr {double([llength $moved]) / $standard_cells}]
  puts [format "%s: %d of %d standard cells moved (%.2f%%)" $::eco_stage [llength $moved] $standard_cells [expr {100.0 * $share}]]
  if {$share >= $::moved_share_limit} {
    error "the ECO moved [llength $moved] cells, over [expr {100 * $::moved_share_limit}]%"
  }
}

proc write_final {db_name} {
  write_db $::results_dir/$db_name
  write_def $::results_dir/final.def
  write_verilog $::results_dir/final.v
}

proc report_routed {} {
  extract_and_read
  report_stage_slack "routed"
  report_corners
}

# worst hold slack over every mode and corner of the session
proc worst_hold {} {
  set worst ""
  foreach scene [sta::scenes] {
    with_output_to_variable text {report_checks -path_delay min -scenes [$scene name] -format end -group_path_count 1 -digits 2}
    foreach line [split $text \n] {
      if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  if {$worst eq ""} {
    error "no hold slack in the reports"
  }
  return $worst
}

# Hold is repaired in place on sign-off's parasitics: ends under the margin are padded, the
# new cells legalized with every other cell held, routed and filled, and the layout extracted
# again, until sign-off's parasitics show no end under zero. The last extraction stays as
# NAME.spef.
proc repair_hold_on_signoff_parasitics {name margin rounds} {
  set block [ord::get_db_block]
  set added {}
  for {set round 1} {1} {incr round} {
    read_signoff_parasitics ${name}_parasitics_$round
    set worst [worst_hold]
    puts [format "%s: worst hold %.2f ps on sign-off's parasitics, round %d" $::eco_stage $worst $round]
    if {$worst >= 0 && ($round > 1 || $worst >= $margin)} {
      # the last extraction is of the layout as it stays
      file rename -force $::results_dir/${name}_parasitics_$round.spef $::results_dir/$name.spef
      foreach file [glob -nocomplain $::results_dir/${name}_parasitics_*.def $::results_dir/${name}_parasitics_*.spef] {
        file delete $file
      }
      break
    }
    if {$round > $rounds} {
      error [format "hold misses by %.2f ps after %d rounds" $worst $rounds]
    }
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    start_edit
    unset_dont_use [get_lib_cells $::hold_cells]
    repair_hold_in_place $margin
    set_dont_use [get_lib_cells $::hold_cells]
    # A cell that the repair sized to a delay cell goes back, held as it is, and the next
    # round pads its end with a buffer: at an SRAM address pin one read 361 ps at SS, over
    # the slow libraries' 320 ps, which a session at FF alone does not see.
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {![dict exists $before $inst_name]} {
        continue
      }
      set old_master [lindex [dict get $before $inst_name] 0]
      set new_master [[$inst getMaster] getName]
      if {[string match HB* $new_master] && ![string match HB* $old_master]} {
        set cell_name [string map {\\[ [ \\] ]} $inst_name]
        replace_cell $cell_name $old_master
        set_dont_touch [get_cells $cell_name]
        puts "$::eco_stage: $inst_name kept as $old_master, not $new_master"
      }
    }
    set repaired {}
    set held {}
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {![dict exists $before $inst_name] || [lindex [dict get $before $inst_name] 0] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
        continue
      }
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {[$inst getLocation] ne [lindex [dict get $before $inst_name] 1]} {
        $inst setLocation {*}[lindex [dict get $before $inst_name] 1]
      }
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    legalize_around $held
    set touched {}
    foreach inst $repaired {
      foreach net [signal_nets $inst] {
        dict set touched [$net getName] $net
      }
      if {![dict exists $before [$inst getName]]} {
        lappend added [$inst getName]
      }
    }
    puts "$::eco_stage: [llength $repaired] cells added or resized for hold, [dict size $touched] nets to route"
    route_again $touched ${name}_hold_${round}_drc.rpt
    set violations [refill_and_check ${name}_hold_${round}_drc_check.rpt]
    if {$violations > 0} {
      error "$violations routing violations after the hold repair"
    }
  }
  return $added
}

proc chain_root {array_name inst} {
  upvar $array_name group
  while {$group($inst) ne $inst} {
    set inst $group($inst)
  }
  return $inst
}

# Hold buffers that the routed layout does not need are taken out, one of each chain a round,
# where the worst hold slack through the buffer covers twice its delay, for the slow corner,
# and the margin. They come from repairs on estimates that the routes then made faster.
proc remove_spare_hold_buffers {margin rounds} {
  set block [ord::get_db_block]
  set touched {}
  set removed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set buffers {}
    foreach inst [$block getInsts] {
      if {[string match hold* [$inst getName]]} {
        lappend buffers $inst
      }
    }
    # chains: a hold buffer joins the one that drives it
    array unset group
    foreach inst $buffers {
      set group($inst) $inst
    }
    foreach inst $buffers {
      set net [[$inst findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [info exists group([$iterm getInst])]} {
          set group([chain_root group $inst]) [chain_root group [$iterm getInst]]
        }
      }
    }
    set best {}
    foreach inst $buffers {
      set name [string map {\\[ [ \\] ]} [$inst getName]]
      set output [get_pins $name/Y]
      set input [get_pins $name/A]
      set slack [get_property $output slack_min]
      if {$slack in {INF -INF}} {
        continue
      }
      set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
      set spare [expr {$slack - 2.0 * $delay - $margin}]
      if {$spare < 0} {
        continue
      }
      set chain [chain_root group $inst]
      if {![dict exists $best $chain] || [lindex [dict get $best $chain] 1] < $spare} {
        dict set best $chain [list $inst $spare]
      }
    }
    if {[dict size $best] == 0} {
      break
    }
    set names {}
    set drivers {}
    dict for {chain entry} $best {
      set inst [lindex $entry 0]
      set driver_pin ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_pin $iterm
        }
      }
      lappend drivers $driver_pin
      lappend names [string map {\\[ [ \\] ]} [$inst getName]]
    }
    remove_buffers {*}$names
    incr removed [llength $names]
    foreach driver_pin $drivers {
      if {$driver_pin ne "" && [$driver_pin getNet] ne "NULL"} {
        dict set touched [[$driver_pin getNet] getName] 1
      }
    }
    puts "$::eco_stage: round $round, [llength $names] spare hold buffers removed"
  }
  puts "$::eco_stage: $removed spare hold buffers removed in all"

  # a net merged again in a later round is gone
  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return $nets
}

# axi_clk's late arrival against clk's, means over the flip-flops that cross between them
proc crossing_balance {} {
  set clk_cells {}
  foreach cell [all_registers -clock [get_clocks clk] -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set clk_cells [get_full_name $cell] $cell
    }
  }
  set clk_crossing {}
  set axi_crossing {}
  foreach cell [all_registers -clock [get_clocks axi_clk] -cells] {
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set neighbours [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      lappend neighbours {*}[get_fanout -from $pin -endpoints_only -only_cells]
    }
    set crosses 0
    foreach other $neighbours {
      set name [get_full_name $other]
      if {[dict exists $clk_cells $name]} {
        dict set clk_crossing $name [dict get $clk_cells $name]
        set crosses 1
      }
    }
    if {$crosses} {
      lappend axi_crossing $cell
    }
  }
  set means {}
  foreach cells [list [dict values $clk_crossing] $axi_crossing] {
    set sum 0.0
    set count 0
    foreach cell $cells {
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    lappend means [expr {$sum / $count}]
  }
  return [expr {[lindex $means 1] - [lindex $means 0]}]
}

# The tree stage balances axi_clk on placement estimates, and the routes moved it by up to
# 16 ps. On sign-off's parasitics a delay buffer behind the axi_clk mux is taken out or
# added while that brings the balance nearer to zero.
proc balance_crossing_on_routes {name limit rounds} {
  set block [ord::get_db_block]
  set root [[[clock_mux axi_clk] findITerm Y] getNet]
  for {set round 1} {$round <= $rounds} {incr round} {
    read_signoff_parasitics ${name}_$round
    file delete $::results_dir/${name}_$round.def $::results_dir/${name}_$round.spef
    set balance [crossing_balance]
    puts [format "%s: axi_clk %+.1f ps against clk at the crossing flip-flops, round %d" $::eco_stage $balance $round]
    if {abs($balance) <= $limit} {
      return
    }
    start_edit
    set touched {}
    if {$balance > 0} {
      set delays {}
      foreach inst [$block getInsts] {
        if {[string match axi_clk_delay* [$inst getName]]} {
          lappend delays $inst
        }
      }
      if {[llength $delays] == 0} {
        error "axi_clk is late and has no delay buffer to take out"
      }
      set inst [lindex $delays end]
      set driver [lindex [lmap iterm [[[$inst findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set inst_name [$inst getName]
      remove_buffers $inst_name
      dict set touched [[$driver getNet] getName] [$driver getNet]
      puts "$::eco_stage: $inst_name taken out"
    } else {
      set net_name [$root getName]
      insert_buffer -buffer_cell $::port_buffer -net $net_name -buffer_name axi_clk_delay_routed_$round -net_name axi_clk_delay_routed_$round
      set held {}
      foreach inst [$block getInsts] {
        if {![string match axi_clk_delay_routed_$round* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
        }
      }
      legalize_around $held
      foreach inst [$block getInsts] {
        if {[string match axi_clk_delay_routed_$round* [$inst getName]]} {
          foreach net [signal_nets $inst] {
            dict set touched [$net getName] $net
          }
          puts "$::eco_stage: [$inst getName] added"
        }
      }
    }
    route_again $touched ${name}_${round}_drc.rpt
    set violations [refill_and_check ${name}_${round}_drc_check.rpt]
    if {$violations > 0} {
      error "$violations routing violations after the crossing balance"
    }
  }
  error "axi_clk still over $limit ps from clk after $rounds rounds"
}
