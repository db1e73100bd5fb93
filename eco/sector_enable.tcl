# sector-enable ECO on the kit-update ECO's routed database: the changed registers' cones
# from the patched synthesis, new cells placed at the pins they meet, the new flops in the
# scan chains, the scan_enable tree and the nearest clock leaves, incremental routing and
# timing repair in place
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/eco_steps.tcl
set eco_stage sector_enable

set start_db [database_from FLOW_ECO_START build/pnr_update/11_eco.odb]
set edit_list $::env(SECTOR_EDITS)
set start_chains $::env(SECTOR_START_CHAINS)
need_update_kit sector-enable

open_routed $start_db
set db [ord::get_db]
set block [ord::get_db_block]

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# start state
extract_and_read
report_stage_slack "start"
set start_cells [placed_cells]

# scan chains of the start, traced from scan_in through the flops' SI pins and the
# buffers between them
proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          set next $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

set chain_lines {}
set channel [open $start_chains]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last]} {
    set flops [chain_flops $index]
    if {[llength $flops] != $length} {
      error "chain $index: [llength $flops] flops traced, $length in $start_chains"
    }
    set chain_clock($index) $clock
    set chain_members($index) $flops
    foreach inst $flops {
      set chain_of($inst) $index
    }
    lappend chain_lines [list $index $clock $length $first $last]
  }
}
close $channel
if {[llength $chain_lines] != $scan_chain_count} {
  error "$start_chains lists [llength $chain_lines] chains, not $scan_chain_count"
}

# edits: the procs below are the words of the generated edit list
set handles {}
set new_insts {}
set new_flops {}
set touched_nets {}
set swept_nets {}
set eco_index 0

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# A handle names one net or cell of the edit list, once.
proc new_handle {handle} {
  if {[dict exists $::handles $handle]} {
    error "edit list: handle $handle given twice"
  }
}

proc eco_net {handle} {
  new_handle $handle
  set net [odb::dbNet_create $::block "sector_enable_net_$::eco_index"]
  incr ::eco_index
  dict set ::handles $handle $net
}

# An input reaches the logic through its port buffer, where it has one.
proc eco_port_net {handle port} {
  new_handle $handle
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  dict set ::handles $handle $net
}

proc eco_pin_net {handle inst_name pin synth_master} {
  new_handle $handle
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "sector_enable_net_$::eco_index"]
    incr ::eco_index
    $iterm connect $net
  }
  dict set ::handles $handle $net
}

proc scan_twin {master_name} {
  foreach {flop twin} $::scan_twins {
    if {[string match ${flop}_* $master_name]} {
      return [string map [list $flop $twin] $master_name]
    }
  }
  error "no scan twin of $master_name"
}

# The new flops drive cones that spread over the aligner and the sequencer, and their
# clock leaves stand by the AXI port, so each takes the strongest scan twin.
proc eco_register {name master_name peers} {
  if {[$::block findInst $name] ne "NULL"} {
    error "register $name is already in the database"
  }
  set master [$::db findMaster [regsub {SDFHx[12]_} [scan_twin $master_name] SDFHx3_]]
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  lappend ::new_flops $inst
  set ::clock_peers($inst) $peers
}

proc eco_rename {old_name name} {
  set inst [$::block findInst $old_name]
  if {$inst eq "NULL"} {
    error "no register $old_name"
  }
  $inst rename $name
}

proc eco_cell {handle master_name} {
  new_handle $handle
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master "sector_enable_cell_$::eco_index"]
  incr ::eco_index
  lappend ::new_insts $inst
  dict set ::handles $handle $inst
}

proc eco_connect {handle pin net_handle} {
  set iterm [[dict get $::handles $handle] findITerm $pin]
  set net [dict get $::handles $net_handle]
  $iterm connect $net
  touch $net
}

proc eco_data {inst_name net_handle} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no register $inst_name"
  }
  set iterm [$inst findITerm D]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend ::swept_nets $old_net
    touch $old_net
  }
  set net [dict get $::handles $net_handle]
  $iterm connect $net
  touch $net
}

# an input of a gate of the start moved to a net of the edit list
proc eco_rewire {inst_name pin net_handle} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "$inst_name has no input $pin"
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    lappend ::swept_nets $old_net
    touch $old_net
  }
  set net [dict get $::handles $net_handle]
  $iterm connect $net
  touch $net
}

proc eco_output {port net_handle} {
  set net [[$::block findBTerm $port] getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "output $port has [llength $drivers] drivers"
  }
  set driver [[lindex $drivers 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "output $port is not driven by a buffer"
  }
  set input [$driver findITerm A]
  lappend ::swept_nets [$input getNet]
  touch [$input getNet]
  $input disconnect
  $input connect [dict get $::handles $net_handle]
  touch [dict get $::handles $net_handle]
}

start_edit
source $edit_list
puts "sector_enable: [llength $new_insts] cells added, [llength $new_flops] of them flops"

# dead logic of the old cones: combinational cells whose outputs drive nothing
set removed {}
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    return
  }
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
      continue
    }
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
}
foreach name [lsort -unique [lmap net $swept_nets {$net getName}]] {
  sweep $name
}
set touched_nets [dict filter $touched_nets script {name net} {expr {[$block findNet $name] ne "NULL"}}]
puts "sector_enable: [llength $removed] dead cells removed"

# new cells at the mean of the placed pins that they meet, a few rounds for cells that
# meet only new cells
# The cells of the start on a net that a new cell reads count only where the new cell meets
# nothing else. Such a net is taken from the layout and its cells may lie anywhere, and
# following them stretches the new cones' long paths from the AXI port.
foreach inst $new_insts {
  set placed_at($inst) ""
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sums {near {0 0 0} all {0 0 0}}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists placed_at($neighbour)]} {
          if {$placed_at($neighbour) eq ""} {
            continue
          }
          lassign $placed_at($neighbour) x y
          set kinds {near all}
        } else {
          lassign [location_of $neighbour] x y
          set kinds [expr {[$iterm isInputSignal] ? {all} : {near all}}]
        }
        foreach kind $kinds {
          lassign [dict get $sums $kind] x_sum y_sum count
          dict set sums $kind [list [expr {$x_sum + $x}] [expr {$y_sum + $y}] [expr {$count + 1}]]
        }
      }
    }
    foreach kind {near all} {
      lassign [dict get $sums $kind] x_sum y_sum count
      if {$count > 0} {
        set placed_at($inst) [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        break
      }
    }
  }
}
foreach inst $new_insts {
  if {$placed_at($inst) eq ""} {
    error "[$inst getName] meets no placed cell"
  }
  lassign $placed_at($inst) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clock pins on the nearest leaf of their own tree that drives registers of the new
# register's group alone. The tree stage groups a clock's registers as receive registers
# (behind a data input port), output registers (before a data output port) and the rest,
# and builds each group at its own place against the clock's mean (specification, Clock
# tree, power and test); a new receive register on a leaf of the rest lands outside
# sign-off's window for registers on port paths.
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
proc sta_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}
set receive_cells {}
foreach cell [get_fanout -from [data_ports input] -endpoints_only -only_cells] {
  dict set receive_cells [get_full_name $cell] 1
}
set output_cells {}
foreach cell [get_fanin -to [data_ports output] -startpoints_only -only_cells] {
  dict set output_cells [get_full_name $cell] 1
}
# the chains' first and last flip-flops, on the scan ports' paths, as the tree stage groups them
foreach chain $chain_lines {
  foreach end [lrange $chain 3 4] {
    set name [string map {\\[ [ \\] ]} $end]
    if {![dict exists $receive_cells $name]} {
      dict set output_cells $name 1
    }
  }
}
proc register_group {name} {
  if {[dict exists $::receive_cells $name]} {
    return receive
  }
  if {[dict exists $::output_cells $name]} {
    return output
  }
  return rest
}
# the net above a leaf through buffers and delay cells: the clock gate's or the clock mux's
# output, which a new register must share with its peers
proc gate_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match BUF* [[$driver getMaster] getName]] ||
                           [string match HB* [[$driver getMaster] getName]])} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
# every leaf of a flip-flop, with the group and clock of its flip-flops, or "mixed"
set leaf_group {}
foreach leaf_inst [$block getInsts] {
  if {![string match SDF* [[$leaf_inst getMaster] getName]] || [lsearch -exact $new_flops $leaf_inst] >= 0} {
    continue
  }
  set net [[$leaf_inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set name [sta_name $leaf_inst]
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
  set kind [list [register_group $name] $clocks]
  if {![dict exists $leaf_group [$net getName]]} {
    dict set leaf_group [$net getName] $kind
  } elseif {[dict get $leaf_group [$net getName]] ne $kind} {
    dict set leaf_group [$net getName] mixed
  }
}
foreach inst $new_flops {
  set peer_clocks {}
  set roots {}
  foreach peer $clock_peers($inst) {
    set peer_inst [$block findInst $peer]
    if {$peer_inst eq "NULL"} {
      error "clock peer $peer of [$inst getName] is not in the database"
    }
    set peer_clocks [lmap clock [get_property [get_pins [sta_name $peer_inst]/CLK] clocks] {get_name $clock}]
    set net [[$peer_inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set roots [gate_root $net] 1
    }
  }
  set group [register_group [sta_name $inst]]
  set leaves {}
  dict for {net_name kind} $leaf_group {
    set net [$block findNet $net_name]
    if {$kind eq [list $group $peer_clocks] && [dict exists $roots [gate_root $net]]} {
      dict set leaves $net_name $net
    }
  }
  if {[dict size $leaves] == 0} {
    error "no clock leaf of $peer_clocks drives $group registers alone, for [$inst getName]"
  }
  set best ""
  dict for {name net} $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [location_of [$iterm getInst]] $placed_at($inst)]
        if {$best eq "" || $gap < $best_gap} {
          set best $net
          set best_gap $gap
        }
      }
    }
  }
  if {$best eq ""} {
    error "no clock leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  touch $best
  set domain($inst) ""
  foreach peer $clock_peers($inst) {
    set peer_inst [$block findInst $peer]
    if {[info exists chain_of($peer_inst)]} {
      set domain($inst) $chain_clock($chain_of($peer_inst))
      break
    }
  }
  if {$domain($inst) eq ""} {
    error "no chain holds a clock peer of [$inst getName]"
  }
  puts "sector_enable: [$inst getName] on $domain($inst), $group register, leaf [$best getName]"
}

proc domain_flops {clock} {
  lmap inst $::new_flops {expr {$::domain($inst) eq $clock ? $inst : [continue]}}
}

proc centre_of {insts} {
  set x_sum 0
  set y_sum 0
  foreach inst $insts {
    incr x_sum [lindex $::placed_at($inst) 0]
    incr y_sum [lindex $::placed_at($inst) 1]
  }
  return [list [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}]]
}

# scan_enable through a new buffer for each clock domain's group of new flops, fed from the
# input of the nearest buffer of the scan_enable tree
# Every leaf of the tree as repaired drives more pins than the tree's fanout allows, so
# the new flops get a leaf of their own instead of more load on one of those.
set enable_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_\d+_\d+_buffer$} [$inst getName]]} {
    lappend enable_buffers $inst
  }
}
if {[llength $enable_buffers] == 0} {
  error "no buffer of the scan_enable tree"
}
set enable_index 0
foreach clock $scan_clocks {
  set members [domain_flops $clock]
  if {[llength $members] == 0} {
    continue
  }
  if {[llength $members] > $scan_buffer_fanout} {
    error "[llength $members] new $clock flops, over the scan_enable fanout of $scan_buffer_fanout"
  }
  set centre [centre_of $members]
  set nearest ""
  foreach buffer $enable_buffers {
    set gap [distance [location_of $buffer] $centre]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $buffer
      set nearest_gap $gap
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set name "scan_enable_sector_enable_$enable_index"
  set net [odb::dbNet_create $block $name]
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "${name}_buffer"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  touch $parent
  touch $net
  foreach inst $members {
    [$inst findITerm SE] connect $net
  }
  lappend new_insts $buffer
  set placed_at($buffer) $centre
  lassign $centre x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "sector_enable: scan_enable of [llength $members] $clock flops from [$parent getName] through ${name}_buffer"
  incr enable_index
}

# new flops into a chain of their own domain, between the two flops of its nearest link:
# the axi_clk flops into the axi_clk chain, the clk flops into the shortest clk chain
set lengths {}
foreach entry $chain_lines {
  lassign $entry index clock length
  dict set lengths $index $length
}
foreach clock $scan_clocks {
  set members [domain_flops $clock]
  if {[llength $members] == 0} {
    continue
  }
  set centre [centre_of $members]
  set shortest ""
  dict for {index length} $lengths {
    if {$chain_clock($index) eq $clock && ($shortest eq "" || $length < $shortest)} {
      set shortest $length
    }
  }
  set best ""
  dict for {index length} $lengths {
    if {$chain_clock($index) ne $clock || $length != $shortest} {
      continue
    }
    set flops $chain_members($index)
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [lindex $flops [expr {$position - 1}]]
      set after [lindex $flops $position]
      set gap [expr {[distance [location_of $before] $centre] + [distance [location_of $after] $centre]}]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $index $position]
        set best_gap $gap
      }
    }
  }
  lassign $best index position
  set before [lindex $chain_members($index) [expr {$position - 1}]]
  set after [lindex $chain_members($index) $position]

  # shortest walk from the flop before the link
  set order {}
  set here [location_of $before]
  set left $members
  while {[llength $left] > 0} {
    set nearest 0
    for {set i 1} {$i < [llength $left]} {incr i} {
      if {[distance $placed_at([lindex $left $i]) $here] < [distance $placed_at([lindex $left $nearest]) $here]} {
        set nearest $i
      }
    }
    set inst [lindex $left $nearest]
    lappend order $inst
    set here $placed_at($inst)
    set left [lreplace $left $nearest $nearest]
  }

  set link [$after findITerm SI]
  set net [$link getNet]
  $link disconnect
  touch $net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    touch $net
  }
  $link connect $net
  set chain_members($index) [concat [lrange $chain_members($index) 0 [expr {$position - 1}]] $order \
    [lrange $chain_members($index) $position end]]
  dict set lengths $index [llength $chain_members($index)]
  puts "sector_enable: [llength $order] $clock flops into chain $index between [$before getName] and [$after getName]"
}

# every chain traced again against its new membership
set report [open $results_dir/5_scan_chains.txt w]
foreach entry $chain_lines {
  lassign $entry index clock length first last
  set flops [chain_flops $index]
  if {$flops ne $chain_members($index)} {
    error "chain $index does not trace as stitched"
  }
  if {[[lindex $flops 0] getName] ne [string map {\\ {}} $first] && [[lindex $flops 0] getName] ne $first} {
    error "chain $index starts at [[lindex $flops 0] getName], not $first"
  }
  puts $report "chain $index clock $clock length [llength $flops] first $first last $last"
}
close $report

# legalize the new cells with every other cell held in place
global_connect
set held {}
foreach inst [$block getInsts] {
  if {![info exists placed_at($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize_around $held

# movement against the start, macros apart
proc moved_cells {} {
  set moved {}
  dict for {name entry} $::start_cells {
    lassign $entry master_name location is_macro orient
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      if {$is_macro} {
        error "macro $name moved"
      }
      lappend moved $name
    }
  }
  return $moved
}
set moved [moved_cells]
if {[llength $moved] > 0} {
  error "legalization moved cells of the start: [lrange $moved 0 9]"
}

# nets of the new cells and of every changed pin routed again
proc reroute {touched report_name} {
  puts "sector_enable: [dict size $touched] nets to route again"
  route_again $touched $report_name [expr {!$::trial}]
}

# A trial (SECTOR_TRIAL set) times the new cones on global routes and stops there.
set trial [info exists ::env(SECTOR_TRIAL)]
proc time_routes {} {
  if {$::trial} {
    set_estimate_rc
    estimate_parasitics -global_routing
  } else {
    extract_and_read
  }
}
foreach inst $new_insts {
  foreach net [signal_nets $inst] {
    touch $net
  }
}
reroute $touched_nets sector_enable_route_drc.rpt

# timing repair in place in every mode, then the changed cells legalized and routed again
time_routes
report_stage_slack "new cones routed"
report_scene_slacks
if {$trial} {
  report_checks -path_delay max -from [get_cells u_axi_port.sector_enable*] -format full_clock_expanded -fields {slew cap fanout}
  exit
}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $slew_margin
report_check_types -max_slew -max_capacitance -violators
repair_timing_in_place -setup -sequence size -setup_margin $setup_margin
repair_timing_in_place -setup -setup_margin $setup_margin
report_stage_slack "after setup repair"

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
    set repaired_cell($inst) 1
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists repaired_cell($inst)] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $before_repair $name] && [$inst getLocation] ne [lindex [dict get $before_repair $name] 1]} {
    $inst setLocation {*}[lindex [dict get $before_repair $name] 1]
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
legalize_around $held
set touched_nets {}
foreach inst $repaired {
  foreach net [signal_nets $inst] {
    touch $net
  }
}
puts "sector_enable: [llength $repaired] cells added or resized by repair"
reroute $touched_nets sector_enable_repair_drc.rpt

# fill and checks
set violations [refill_and_check sector_enable_drc_check.rpt]
puts "sector_enable: $violations routing violations"
if {$violations > 0} {
  error "$violations routing violations left"
}

# changes against the start
set counts {added 0 removed 0 resized 0 moved 0}
set moved [moved_cells]
dict for {name entry} $start_cells {
  lassign $entry master_name location is_macro orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict incr counts removed
  } elseif {[[$inst getMaster] getName] ne $master_name} {
    dict incr counts resized
  }
}
set new_list [open $results_dir/new_cells.txt w]
foreach inst [$block getInsts] {
  if {![is_fill [[$inst getMaster] getName]] && ![dict exists $start_cells [$inst getName]]} {
    dict incr counts added
    puts $new_list [$inst getName]
  }
}
close $new_list
dict set counts moved [llength $moved]
puts "sector_enable: cells against the start $counts"
check_moved_share $moved [standard_cell_count $start_cells]
set banned [lmap inst [banned_insts] {$inst getName}]
if {[llength $banned] > 0} {
  error "banned cells: [lrange $banned 0 9]"
}

# hold is repaired last, at the ends that the edit left under the margin on sign-off's
# parasitics, in a session of its own (flow/hold.tcl)
write_db $results_dir/sector_enable_edit.odb
