source [file dirname [info script]]/settings.tcl

read_db $results_dir/6_place_detail.odb
read_corner_libraries
read_checked_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# port buffers
# buffer_ports passes over the clock inputs and the ports under case analysis,
# so those get their buffer by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {clk axi_clk scan_clk test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
repair_design
detailed_placement

# sram clock pins leave the clock net until the register tree stands
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# the port behind a net, through buffers
proc port_behind {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
# port registers
# The receive registers of each clock get a lead over the rest of their clock, so that they
# sit receive_lead before the mean of all its registers (specification, Clock tree, power
# and test). The output registers are asked the rest's lead less receive_lead after the
# receive registers, which is the mean only where the receive registers and the rest are
# equal shares: on clk about 4 ps after it. The receive registers are about half of the clk
# domain, so the lead over the rest is about twice receive_lead. The tree is built balanced, and the lead comes from delay cells in front of
# the subtrees that hold no receive register: latency targets on the registers' clock pins
# made the tree builder split the free-running leaves by target and cost 0.9 mW at TT.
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
# A scan chain's first and last flip-flops are on port paths too (scan_in to SI, QN to
# scan_out), and sign-off holds them to its port-register window: the tree builds those that
# are not receive registers at the output registers' place.
set channel [open $results_dir/5_scan_chains.txt]
set chain_ends 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^chain \d+ clock \S+ length \d+ first (\S+) last (\S+)$} $line -> first last]} {
    error "unparsed line in $results_dir/5_scan_chains.txt: $line"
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
  error "$results_dir/5_scan_chains.txt names no chain"
}
set register_group {}
set lead_targets {}
foreach clock {clk axi_clk} {
  set receive {}
  set output {}
  set rest {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    if {![scan_flop $cell]} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $receive_cells $name]} {
      lappend receive $name
    } elseif {[dict exists $output_cells $name]} {
      lappend output $name
    } else {
      lappend rest $name
    }
  }
  set total [expr {double([llength $receive] + [llength $output] + [llength $rest])}]
  set receive_share [expr {[llength $receive] / $total}]
  set output_share [expr {[llength $output] / $total}]
  set rest_lead [expr {$receive_lead * (1.0 - $output_share) / (1.0 - $output_share - $receive_share)}]
  set output_lead [expr {$rest_lead - $receive_share * $rest_lead / (1.0 - $output_share)}]
  puts [format "cts: %s receive %d, output %d, rest %d; receive %.1f ps and output %.1f ps before the rest" \
    $clock [llength $receive] [llength $output] [llength $rest] $rest_lead $output_lead]
  foreach name $receive {
    dict set register_group $name receive
  }
  foreach name $output {
    dict set register_group $name output
  }
  foreach name $rest {
    dict set register_group $name rest
  }
  dict set lead_targets $clock [list $rest_lead [expr {$rest_lead - $output_lead}]]
}

# tree at SS, clock wires priced as M5
set_wire_rc -clock -layer $clock_wire_layer
# No tree in front of the clock muxes: it would split a mux's two clock pins onto different
# branches, and the port budgets would carry that split as skew.
foreach port {clk axi_clk} {
  foreach iterm [[clock_mux $port] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq $port} {
      set_cts_config -skip_nets [[$iterm getNet] getName]
    }
  }
}
# Leaf drivers are held to the settings' leaf buffers: left to choose, the tree builder made
# fewer, larger leaf clusters on some placements and drove them with BUFx12f, and the tree's
# power at TT then followed the placement rather than the flow.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -no_inverters \
  -sink_clustering_buffer $clock_leaf_buffers

# the lead
proc register_kind {inst} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![dict exists $::register_group $name]} {
    return x
  }
  return [dict get {receive r output o rest s} [dict get $::register_group $name]]
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# A leaf that drives registers of more than one group keeps its receive registers, and each
# other group moves to a copy of the leaf buffer fed from the same net.
proc split_leaves {} {
  set block [ord::get_db_block]
  set made 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {![string match SDFH* [[$sink getMaster] getName]]} {
        set groups {}
        break
      }
      dict lappend groups [register_kind $sink] $iterm
    }
    if {[dict size $groups] < 2} {
      continue
    }
    set keep [expr {[dict exists $groups r] ? "r" : [lindex [dict keys $groups] 0]}]
    dict for {group iterms} $groups {
      if {$group eq $keep} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$group"]
      set copy_net [odb::dbNet_create $block "[$net getName]_$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $copy setPlacementStatus PLACED
      incr made
    }
  }
  puts "cts: $made leaves split by register group"
}
# register groups below a net, through buffers, delay cells and clock gates; x marks a sink
# that is not a flip-flop of this clock's groups
proc groups_below {net} {
  global groups_of children_of visited
  set groups {}
  set children {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      dict set groups [register_kind $inst] 1
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    } elseif {[string match fakeram* $master] || [string match DLL* $master]} {
      dict set groups x 1
    } elseif {![dict exists $visited [$inst getName]]} {
      # buffers, delay cells, clock gates and the clock muxes pass the clock on
      dict set visited [$inst getName] 1
      set output [driver_iterm_of_inst $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend children [[$output getNet] getName]
        foreach group [groups_below [$output getNet]] {
          dict set groups $group 1
        }
      }
    }
  }
  dict set groups_of [$net getName] [lsort [dict keys $groups]]
  dict set children_of [$net getName] $children
  return [dict keys $groups]
}
proc driver_iterm_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# the highest nets below which every register is of the group
proc group_roots {net_name group} {
  global groups_of children_of
  set groups [dict get $groups_of $net_name]
  if {$groups eq $group || $groups eq [lsort [list $group x]]} {
    return [list $net_name]
  }
  if {[lsearch $groups $group] < 0} {
    return {}
  }
  set roots {}
  foreach child [dict get $children_of $net_name] {
    lappend roots {*}[group_roots $child $group]
  }
  return $roots
}
proc register_clock_pins_below {net_name} {
  set pins {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins "[string map {\\[ [ \\] ]} [$inst getName]]/CLK"]
      } elseif {[string match BUF* $master] || [string match HB* $master] ||
                ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [driver_iterm_of_inst $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}
proc mean_arrival_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
# Delay cells go in front of each such subtree's root cell until its registers' mean arrival
# is the target after the receive registers' mean.
proc build_lead {clock} {
  global groups_of children_of
  set block [ord::get_db_block]
  lassign [dict get $::lead_targets $clock] rest_target output_target
  set groups_of {}
  set children_of {}
  set ::visited {}
  set root [[[$block findBTerm $clock] getNet] getName]
  groups_below [$block findNet $root]
  set receive_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $::receive_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend receive_pins $pin
    }
  }
  set cells 0
  set subtrees 0
  set worst_miss 0.0
  foreach {group target} [list s $rest_target o $output_target] {
    foreach net_name [group_roots $root $group] {
      set pins [register_clock_pins_below $net_name]
      if {[llength $pins] == 0} {
        continue
      }
      set driver [driver_iterm [$block findNet $net_name]]
      set driver_inst [$driver getInst]
      set input_pin [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
      set first [get_pins "[string map {\\[ [ \\] ]} [$driver_inst getName]]/$input_pin"]
      set base [string map {. _ [ _ ] _ \\ {}} $net_name]
      incr subtrees
      for {set step 0} {$step < $::lead_steps} {incr step} {
        estimate_parasitics -placement
        set need [expr {$target - ([mean_arrival_of $pins] - [mean_arrival_of $receive_pins])}]
        if {$need < $::lead_tolerance} {
          break
        }
        set cell [expr {$need > $::lead_fine_above ? [lindex $::lead_cells 0] : [lindex $::lead_cells 1]}]
        set delay [insert_buffer -buffer_cell $cell -load_pins [list $first] \
          -buffer_name lead_${base}_$step -net_name lead_${base}_$step]
        set first [get_pins "[get_full_name $delay]/A"]
        incr cells
      }
      estimate_parasitics -placement
      set miss [expr {$target - ([mean_arrival_of $pins] - [mean_arrival_of $receive_pins])}]
      if {abs($miss) > abs($worst_miss)} {
        set worst_miss $miss
      }
    }
  }
  puts [format "cts: %s lead of %.1f ps (rest) and %.1f ps (output) after the receive registers: %d delay cells on %d subtrees, largest miss %.1f ps" \
    $clock $rest_target $output_target $cells $subtrees $worst_miss]
}
# The balanced tree leaves its leaves some 30 ps apart, which puts early receive registers
# outside sign-off's port-register window. Each leaf whose registers arrive more than
# lead_tolerance early against their group's place gets delay cells in front of its driver,
# all leaves a round, until none is early.
proc even_leaves {clock} {
  set block [ord::get_db_block]
  lassign [dict get $::lead_targets $clock] rest_target output_target
  set targets [dict create r 0.0 o $output_target s $rest_target]
  set receive_pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $::receive_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend receive_pins $pin
    }
  }
  # each leaf of a single group: the net, the group, its registers' clock pins
  set leaves {}
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set groups {}
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        set groups {}
        break
      }
      set pin_name "[string map {\\[ [ \\] ]} [$inst getName]]/CLK"
      if {![dict exists $clock_pins $pin_name]} {
        set groups {}
        break
      }
      dict set groups [register_kind $inst] 1
      lappend pins [get_pins $pin_name]
    }
    if {[dict size $groups] != 1 || [dict exists $groups x]} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    set driver_inst [$driver getInst]
    set input_pin [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]
    lappend leaves [list [$net getName] [dict keys $groups] $pins \
      [get_pins "[string map {\\[ [ \\] ]} [$driver_inst getName]]/$input_pin"]]
  }
  set cells 0
  set firsts {}
  # the receive registers' mean as the lead left it, so that evening their own early leaves
  # does not move the others' aim
  estimate_parasitics -placement
  set receive_mean [mean_arrival_of $receive_pins]
  for {set round 0} {$round < $::lead_steps} {incr round} {
    estimate_parasitics -placement
    set added 0
    set worst 0.0
    foreach leaf $leaves {
      lassign $leaf net_name group pins driver_pin
      set need [expr {[dict get $targets $group] - ([mean_arrival_of $pins] - $receive_mean)}]
      if {$need > $worst} {
        set worst $need
      }
      if {$need < $::lead_tolerance} {
        continue
      }
      set first [expr {[dict exists $firsts $net_name] ? [dict get $firsts $net_name] : $driver_pin}]
      set cell [expr {$need > $::lead_fine_above ? [lindex $::lead_cells 0] : [lindex $::lead_cells 1]}]
      set base [string map {. _ [ _ ] _ \\ {}} $net_name]
      set delay [insert_buffer -buffer_cell $cell -load_pins [list $first] \
        -buffer_name even_${base}_$round -net_name even_${base}_$round]
      dict set firsts $net_name [get_pins "[get_full_name $delay]/A"]
      incr added
    }
    puts [format "cts: %s leaves evened, round %d: %d delay cells, the earliest leaf %.1f ps early" \
      $clock $round $added $worst]
    incr cells $added
    if {$added == 0} {
      break
    }
  }
  puts "cts: $clock [llength $leaves] leaves evened with $cells delay cells"
}
set_estimate_rc
set_wire_rc -clock -layer $clock_wire_layer
split_leaves
detailed_placement
unset_dont_use [get_lib_cells $lead_cells]
foreach clock {clk axi_clk} {
  build_lead $clock
  even_leaves $clock
}
set_dont_use [get_lib_cells $lead_cells]
detailed_placement

# each sram clock pin joins the nearest leaf net that the same clock net feeds through buffers alone
proc buffered_root {net} {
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

set leaf_drivers {}
set skewed_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  if {![dict exists $register_group $name] || [dict get $register_group $name] ne "rest" ||
      [string match $staging_pattern $name]} {
    dict set skewed_leaves [$net getName] 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_drivers [$net getName] $iterm
    }
  }
}
set leaf_roots {}
dict for {net_name driver} $leaf_drivers {
  dict set leaf_roots $net_name [buffered_root [$block findNet $net_name]]
}

# Each SRAM clock pin gets a buffer of its own by the pin, fed from the level above the
# nearest leaf of its own tile, so that it arrives with the registers. The pin loads a leaf
# as much as some 50 registers, and on a shared leaf it left the registers' wires over the
# typical corner's slew limit.
proc tile_of {name} {
  if {[regexp {^(g_tile\\?\[\d+\\?\])} $name -> tile]} {
    return $tile
  }
  return ""
}

set leaf_tiles {}
dict for {net_name driver} $leaf_drivers {
  set tiles {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict incr tiles [tile_of [[$iterm getInst] getName]]
    }
  }
  dict set leaf_tiles $net_name $tiles
}

foreach entry $sram_clocks {
  lassign $entry inst root
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set tile [tile_of [$inst getName]]
  set best ""
  set best_distance 0
  foreach own_tile [list 1 0] {
    dict for {net_name driver} $leaf_drivers {
      if {[dict get $leaf_roots $net_name] ne $root || [dict exists $skewed_leaves $net_name]} {
        continue
      }
      if {$own_tile && ($tile eq "" || ![dict exists $leaf_tiles $net_name $tile])} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net_name
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no leaf of $root for [$inst getName]"
  }
  set leaf_driver [[dict get $leaf_drivers $best] getInst]
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_clock_buffer]
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  # Above the lead's delay cells, wherever they stand on the path from the root: the SRAMs
  # stay with the receive registers. The buffers between the highest delay cell and the leaf
  # are copied for the SRAM alone, so that it keeps the leaf's depth without the lead.
  set path {}
  set net [[$leaf_driver findITerm A] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || !([string match BUF* [[[$driver getInst] getMaster] getName]] ||
                           [string match HB* [[[$driver getInst] getMaster] getName]])} {
      break
    }
    set path [linsert $path 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set top_delay -1
  for {set i 0} {$i < [llength $path]} {incr i} {
    if {[string match HB* [[[lindex $path $i] getMaster] getName]]} {
      set top_delay $i
      break
    }
  }
  if {$top_delay < 0} {
    set above [[$leaf_driver findITerm A] getNet]
  } else {
    set above [[[lindex $path $top_delay] findITerm A] getNet]
    set copies 0
    foreach level [lrange $path $top_delay end] {
      if {[string match HB* [[$level getMaster] getName]]} {
        continue
      }
      set copy [odb::dbInst_create $block [$level getMaster] ${name}_clock_copy_$copies]
      set copy_net [odb::dbNet_create $block ${name}_clock_copied_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $above
      [$copy findITerm Y] connect $copy_net
      lassign [$level getLocation] level_x level_y
      $copy setLocation $level_x $level_y
      $copy setPlacementStatus PLACED
      set above $copy_net
      incr copies
    }
    puts "cts: [$inst getName] passes [expr {[llength $path] - $top_delay - $copies}] delay cells of the lead by $copies copied buffers"
  }
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a buffer of its own, fed from the net above %s (driver %.1f um away)" \
    [$inst getName] $best [expr {$best_distance / 1000.0}]]
}
detailed_placement

# port budgets follow the tree once the constraints are read again
set ::clock_tree_built 1
set_estimate_rc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $sdc_file

# axi_clk against clk at the registers that cross
proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Only flip-flops count, as in the clock-tree check: with the SRAMs among the clk registers,
# the staging register counted as crossing, and its own delay hid axi_clk's lead.
set fast_registers {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  if {[scan_flop $cell]} {
    dict set fast_registers [get_full_name $cell] $cell
  }
}
set fast_crossing {}
set slow_crossing {}
foreach cell [all_registers -clock [get_clocks axi_clk] -cells] {
  if {![scan_flop $cell]} {
    continue
  }
  set neighbours [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend neighbours {*}[get_fanout -from $pin -endpoints_only -only_cells]
  }
  set crosses 0
  foreach other $neighbours {
    set name [get_full_name $other]
    if {[dict exists $fast_registers $name]} {
      dict set fast_crossing $name [dict get $fast_registers $name]
      set crosses 1
    }
  }
  if {$crosses} {
    lappend slow_crossing $cell
  }
}
set fast_pins [clock_pins_of [dict values $fast_crossing]]
set slow_pins [clock_pins_of $slow_crossing]

# the delay goes on the net that the clock mux drives, so that the test modes see it too
set axi_root_net [[[clock_mux axi_clk] findITerm Y] getNet]
set axi_root_net [$axi_root_net getName]
puts "cts: axi_clk delay goes on $axi_root_net"

for {set step 0} {$step < 40} {incr step} {
  set gap [expr {[mean_latency $fast_pins] - [mean_latency $slow_pins]}]
  puts [format "cts: crossing registers %d clk, %d axi_clk, axi_clk %.1f ps early" \
    [llength $fast_pins] [llength $slow_pins] $gap]
  if {$gap < $crossing_skew_limit / 2.0} {
    break
  }
  insert_buffer -buffer_cell $port_buffer -net $axi_root_net \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}

read_constraints_again
read_test_constraints

# scan_clk into the clock muxes
# axi_clk reaches its mux later than clk reaches its own, and the crossing delay above
# makes up for that behind the mux. scan_clk's branch into the earlier tree's mux gets the
# same difference, so that in the test modes both trees line up as they do in func.
proc mux_pins {mux port} {
  set pins {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [port_behind [$iterm getNet]] eq $port} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc pin_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set pin [get_pins "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}
set clk_mux [clock_mux clk]
set axi_mux [clock_mux axi_clk]
for {set step 0} {$step < 8} {incr step} {
  estimate_parasitics -placement
  read_constraints_again
  set_mode func
  set func_gap [expr {[pin_arrival [mux_pins $axi_mux axi_clk]] - [pin_arrival [mux_pins $clk_mux clk]]}]
  set_mode capture
  set scan_gap [expr {[pin_arrival [mux_pins $axi_mux scan_clk]] - [pin_arrival [mux_pins $clk_mux scan_clk]]}]
  set_mode func
  set missing [expr {$func_gap - $scan_gap}]
  puts [format "cts: axi_clk %.1f ps after clk at the muxes in func, scan_clk %.1f ps in capture" $func_gap $scan_gap]
  if {abs($missing) < $scan_mux_step / 2.0} {
    break
  }
  set late_mux [expr {$missing > 0 ? $axi_mux : $clk_mux}]
  set branch [string map {. _ [ _ ] _ \\ {}} [$late_mux getName]]_scan_clk
  set pins [mux_pins $late_mux scan_clk]
  if {[$block findNet $branch] eq "NULL"} {
    set source [[lindex $pins 0] getNet]
    set net [odb::dbNet_create $block $branch]
    $net setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${branch}_delay_$step]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  } else {
    insert_buffer -buffer_cell $port_buffer -net $branch -buffer_name ${branch}_delay_$step -net_name ${branch}_$step
  }
}
detailed_placement

# scan re-order
# The flops between each chain's first and last flop are ordered again behind the tree, so
# that most hops stay within one leaf and the others run from a later leaf to an earlier
# one. Each chain keeps its ends, its clock and its length.
estimate_parasitics -placement
read_constraints_again
proc sta_pin {inst pin} {
  return [get_pins "[string map {\\[ [ \\] ]} [$inst getName]]/$pin"]
}
proc next_in_chain {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend ::scan_path_buffers $load
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}
proc chain_order {first last} {
  set order [list $first]
  set inst $first
  while {$inst ne $last} {
    set inst [next_in_chain $inst]
    if {$inst eq ""} {
      error "scan chain from [$first getName] ends before [$last getName]"
    }
    lappend order $inst
  }
  return $order
}
proc read_chains {file} {
  set channel [open $file]
  set chains {}
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last]} {
      error "$file: unparsed line: $line"
    }
    lappend chains [list $index $clock $length $first $last]
  }
  close $channel
  return $chains
}
proc write_chains {file chains} {
  set channel [open $file w]
  foreach chain $chains {
    lassign $chain index clock first last
    set order [chain_order [[ord::get_db_block] findInst $first] [[ord::get_db_block] findInst $last]]
    puts $channel "chain $index clock $clock length [llength $order] first $first last $last"
  }
  close $channel
}

set ::scan_path_buffers {}
set stitched [read_chains $results_dir/5_scan_chains.txt]
set dbu [$block getDbUnitsPerMicron]
set same_leaf_before 0
set same_leaf_after 0
set uphill_before 0
set uphill_after 0
proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
proc arrival_of {inst} {
  set pin [sta_pin $inst CLK]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
foreach chain $stitched {
  lassign $chain index clock length first_name last_name
  set first [$block findInst $first_name]
  set last [$block findInst $last_name]
  set order [chain_order $first $last]
  if {[llength $order] != $length} {
    error "scan chain $index has [llength $order] flops, the summary $length"
  }
  foreach inst $order {
    set leaf($inst) [leaf_of $inst]
    set arrival($inst) [arrival_of $inst]
    lassign [$inst getLocation] x y
    set position($inst) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    if {$leaf($from) eq $leaf($to)} {
      incr same_leaf_before
    } elseif {$arrival($to) > $arrival($from) - $scan_hop_guard} {
      incr uphill_before
    }
  }

  # nearest flop next, with a price on hops that leave the leaf towards a later one
  set pool [lrange $order 1 end-1]
  set current $first
  set reordered [list $first]
  while {[llength $pool] > 0} {
    set best_index -1
    set best_cost 0
    lassign $position($current) x0 y0
    set index_in_pool 0
    foreach candidate $pool {
      lassign $position($candidate) x1 y1
      set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$leaf($candidate) ne $leaf($current)} {
        set cost [expr {$cost + $scan_leaf_price + $scan_uphill_price * max(0.0, $arrival($candidate) - $arrival($current) + $scan_hop_guard)}]
      }
      if {$best_index < 0 || $cost < $best_cost} {
        set best_index $index_in_pool
        set best_cost $cost
      }
      incr index_in_pool
    }
    set current [lindex $pool $best_index]
    set pool [lreplace $pool $best_index $best_index]
    lappend reordered $current
  }
  lappend reordered $last

  for {set i 1} {$i < [llength $reordered]} {incr i} {
    set from [lindex $reordered [expr {$i - 1}]]
    set to [lindex $reordered $i]
    if {$leaf($from) eq $leaf($to)} {
      incr same_leaf_after
    } elseif {$arrival($to) > $arrival($from) - $scan_hop_guard} {
      incr uphill_after
    }
    set scan_input [$to findITerm SI]
    $scan_input disconnect
    set qn [$from findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "[string map {. _ [ _ ] _ \\ {} $ _} [$from getName]]_scan_qn"]
      $qn connect $net
    }
    $scan_input connect [$qn getNet]
  }
}
set removed 0
foreach buffer [lsort -unique $::scan_path_buffers] {
  set output [[$buffer findITerm Y] getNet]
  set loads 0
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$output getBTerms]]
  }
  if {$loads == 0} {
    [$buffer findITerm A] disconnect
    if {$output ne "NULL"} {
      [$buffer findITerm Y] disconnect
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $buffer
    incr removed
  }
}
puts "cts: scan hops within a leaf $same_leaf_before before the re-order, $same_leaf_after after; towards a later leaf $uphill_before before, $uphill_after after; $removed scan buffers removed"
write_chains $results_dir/7_scan_chains.txt [lmap chain $stitched {lassign $chain index clock length first last; list $index $clock $first $last}]
set channel [open $results_dir/5_scan_chains.txt]
set stitched_text [read $channel]
close $channel
set channel [open $results_dir/7_scan_chains.txt]
set reordered_text [read $channel]
close $channel
if {$stitched_text ne $reordered_text} {
  error "the re-ordered chains differ from the stitched summary in ends or length"
}

estimate_parasitics -placement
read_constraints_again
report_clock_skew
report_clock_skew -hold

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_constraints_again
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns
report_tns
report_worst_slack -min
report_design_area

global_connect
check_supplies 0

write_db $results_dir/7_cts.odb
write_def $results_dir/7_cts.def
write_verilog $results_dir/7_cts.v
