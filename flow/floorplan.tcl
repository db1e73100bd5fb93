source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist_file
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master and name
proc find_macros_by {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set banks [find_macros_by $bank_master $bank_pattern]
set road_select [find_macros_by $table_master $road_select_pattern]
set output_table [find_macros_by $table_master $output_table_pattern]
if {[llength $banks] != 16 || [llength $road_select] != 1 || [llength $output_table] != 1} {
  error "expected 16 bank SRAMs and 2 table SRAMs, found [llength $banks], [llength $road_select] and [llength $output_table]"
}

# core area from the cells, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  foreach {flop twin} $scan_twins {
    if {[string match ${flop}_* $name]} {
      set twin_master [[ord::get_db] findMaster [string map [list $flop $twin] $name]]
      set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $place_site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_sites [expr {int(round($core_width / $site_width))}]
set core_rows [expr {int(round($core_width * $core_aspect / $row_height))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# bank grid
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set table_width [expr {[[[lindex $output_table 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $output_table 0] getMaster] getHeight] / double($dbu)}]
set tile_width [snap [expr {2 * $bank_width + $tile_channel}] $site_width]
set east_strip [expr {$table_width + 2 * $macro_halo_x + $east_strip_logic}]
set west_strip [snap [expr {$core_width - 3 * $tile_width - $east_strip}] $site_width]
set row_gap [expr {($core_height - 3 * $bank_height) / 4.0}]
if {$west_strip < $table_width + 4 * $macro_halo_x || $row_gap < 2 * $macro_halo_y} {
  error "core too small for the bank grid: west strip $west_strip um, row gap $row_gap um"
}
puts [format "floorplan: west strip %.2f um, tile %.2f um, east strip %.2f um, row gap %.2f um" \
  $west_strip $tile_width [expr {$core_width - $west_strip - 3 * $tile_width}] $row_gap]

proc place_sram {inst x y orient} {
  global macro_y_grid
  place_macro -macro_name [$inst getName] -location [list $x [snap $y $macro_y_grid]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# sram_a mirrored with its pins on the east edge, sram_b as drawn with pins on the west, each
# sram_b abutting the next tile's sram_a
set grid_x0 [expr {$core_x0 + $west_strip}]
foreach inst $banks {
  regexp {g_tile\D*(\d+)} [$inst getName] -> bank
  lassign [lindex $tile_positions $bank] column row
  set x [expr {$grid_x0 + $column * $tile_width}]
  set y [expr {$core_y0 + $row_gap + $row * ($bank_height + $row_gap)}]
  if {[string match {*u_sram_a*} [$inst getName]]} {
    place_sram $inst $x $y MY
  } else {
    place_sram $inst [expr {$x + $tile_width - $bank_width}] $y R0
  }
}

# road-select SRAM at mid-height facing the aligner, output table facing the result pins
set mid_y [expr {$core_y0 + ($core_height - $table_height) / 2.0}]
place_sram [lindex $road_select 0] [snap [expr {$grid_x0 - $macro_halo_x - $table_width}] $site_width] $mid_y R0
place_sram [lindex $output_table 0] [snap [expr {$grid_x0 + 3 * $tile_width + $macro_halo_x}] $site_width] $mid_y MY

# partial blockages at the SRAM pin edges, for pin access and hold buffers, clear of the row-end taps
set tap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set blockage_start [expr {$macro_halo_x + $tap_width + $site_width}]
set blockage_end [expr {$macro_halo_x + $pin_edge_depth}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list [expr {$x1 + $blockage_start}] $y0 [expr {$x1 + $blockage_end}] $y1]
  } else {
    set region [list [expr {$x0 - $blockage_end}] $y0 [expr {$x0 - $blockage_start}] $y1]
  }
  create_blockage -region $region -max_density $pin_edge_density
}

# taps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# west pins in sector order from the south, M4 and M6 alternately
set west_pins {}
for {set sector 0} {$sector < $sector_count} {incr sector} {
  lappend west_pins "phi_valid\[$sector\]"
  for {set bit [expr {32 * $sector}]} {$bit < 32 * ($sector + 1)} {incr bit} {
    lappend west_pins "phi_data\[$bit\]"
  }
  lappend west_pins "theta_valid\[$sector\]"
  for {set bit [expr {128 * $sector}]} {$bit < 128 * ($sector + 1)} {incr bit} {
    lappend west_pins "theta_data\[$bit\]"
  }
  if {$sector == $sector_count / 2 - 1} {
    lappend west_pins bx_start
  }
}

proc track_of {layer_name y} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set ys [$grid getGridY]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set target [expr {round($y * $dbu)}]
  set best [lindex $ys 0]
  foreach track $ys {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

set span [expr {$core_height - 2 * $pin_corner_keepout}]
set step [expr {$span / [llength $west_pins]}]
set index 0
foreach pin $west_pins {
  set layer [lindex $west_pin_layers [expr {$index % 2}]]
  set y [track_of $layer [expr {$core_y0 + $pin_corner_keepout + ($index + 0.5) * $step}]]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# result pins in bit order at mid-height of the east edge
set east_pins [list result_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  lappend east_pins "result_data\[$bit\]"
}
set die_x1 [expr {$core_x1 + $core_margin}]
set step [expr {4 * 0.048}]
set y_start [expr {$core_y0 + $core_height / 2.0 - $step * [llength $east_pins] / 2.0}]
set index 0
foreach pin $east_pins {
  set y [track_of $east_pin_layer [expr {$y_start + $index * $step}]]
  place_pin -pin_name $pin -layer $east_pin_layer -location [list $die_x1 $y] -force_to_die_boundary
  incr index
}

# south edge: AXI under the west strip, clocks, resets and test in the middle, scan pairs spread out
set die_width [expr {$core_x1 + $core_margin}]
set axi_end [expr {$core_x0 + $west_strip + $tile_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports s_axi_*] -region bottom:[expr {$core_x0 + $pin_corner_keepout}]-$axi_end
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk axi_clk scan_clk rst_n axi_rst_n test_mode scan_enable}] \
  -region bottom:[expr {$middle - 10.0}]-[expr {$middle + 10.0}]
set slice [expr {($die_width - 2 * $pin_corner_keepout) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set begin [expr {$pin_corner_keepout + $chain * $slice}]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
    -region bottom:$begin-[expr {$begin + $slice}]
}
place_pins -hor_layers $east_pin_layer -ver_layers $south_pin_layer -corner_avoidance $pin_corner_keepout

# every port on its edge
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
