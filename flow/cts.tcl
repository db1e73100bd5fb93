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

# tree at SS, clock wires priced as M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -no_inverters

# each sram clock pin joins the nearest leaf net that the same clock net feeds through buffers alone
proc buffered_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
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
      if {[dict get $leaf_roots $net_name] ne $root} {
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
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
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

set fast_registers {}
foreach cell [all_registers -clock [get_clocks clk] -cells] {
  dict set fast_registers [get_full_name $cell] $cell
}
set fast_crossing {}
set slow_crossing {}
foreach cell [all_registers -clock [get_clocks axi_clk] -cells] {
  set neighbours {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    lappend neighbours {*}[get_fanout -from $pin -endpoints_only -only_cells]
  }
  lappend neighbours {*}[get_fanin -to [get_pins [get_full_name $cell]/D] -startpoints_only -only_cells]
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
