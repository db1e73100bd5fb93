# design and inputs
set flow_dir [file dirname [file normalize [info script]]]
set design_name station_correlator
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set netlist_file build/synth/station_correlator.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist_file $::env(FLOW_NETLIST)
}
set sdc_file constraints/func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set results_dir build/pnr
if {[info exists ::env(FLOW_RESULTS)]} {
  set results_dir $::env(FLOW_RESULTS)
}
file mkdir $results_dir

# commands of the router that go beyond OpenROAD's come from the tool layer
if {![info exists ::env(FLOW_HOOKS)]} {
  error "FLOW_HOOKS names no file of router commands"
}
source $::env(FLOW_HOOKS)

# Sign-off's timer takes the two clock pins of a clock mux one by one. Timed as switching
# together, each mux read about 2 ps later on one tree and earlier on the other.
time_inputs_apart

# kit views, slow corner
set kit_dir build/kit/frozen
if {[info exists ::env(FLOW_KIT)]} {
  set kit_dir $::env(FLOW_KIT)
}
if {![file exists $kit_dir/kit.tcl]} {
  error "no kit views in $kit_dir"
}
source $kit_dir/kit.tcl
set tech_lef $kit(tech_lef)
set cell_lefs [list $kit(lef,LVT) $kit(lef,RVT) $kit(lef,SLVT)]
set macro_lefs $kit(macro_lefs)
set liberty_files [concat $kit(lib,SS,LVT) $kit(lib,SS,RVT) $kit(lib,SS,SLVT) $kit(macro_libs)]
set bank_master fakeram7_64x256
set table_master fakeram7_256x32
set dont_use_cells [concat $kit(dont_use) DFFHQx4* *_ASAP7_75t_R]

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
  check_macro_flags
}

# The port budgets of the constraints leave the macros out of a clock's registers, here by
# the Liberty cell's macro flag, which the kit views set on the SRAMs. Without it the SRAM
# clock pins would count in the mean and could become the budgets' reference.
proc check_macro_flags {} {
  foreach master [list $::bank_master $::table_master] {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] == 0} {
      error "no Liberty cell $master"
    }
    foreach cell $cells {
      if {[get_property $cell is_macro] != 1} {
        error "no macro flag on the Liberty cell [get_full_name $cell]"
      }
    }
  }
}

# floorplan
set place_site asap7sc7p5t
set core_utilization 0.56
set core_aspect 0.5
set core_margin 2.16

# bank tiles in a 3 x 3 grid around the claim unit, bank b at {column row}
set tile_channel 24.0
set tile_positions {{0 0} {1 0} {2 0} {0 1} {2 1} {0 2} {1 2} {2 2}}
set bank_pattern {g_tile*[0-7]*u_tile*u_sram_[ab]*u_ram}
set road_select_pattern {*u_road_select*u_sram*u_ram}
set output_table_pattern {*u_output*u_sram*u_ram}
set east_strip_logic 12.0
# rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, which puts the SRAM pins on track
set macro_y_grid 2.16

# keep-outs
set macro_halo_x 2.16
set macro_halo_y 1.08
set pin_edge_depth 3.0
set pin_edge_density 40

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set west_pin_layers {M4 M6}
set east_pin_layer M4
set south_pin_layer M5
set pin_corner_keepout 4.0
set sector_count 12

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
set macro_strap {M5 0.12 5.4 1.0}
set core_straps {
  M5 0.12 10.8 2.7
  M6 0.288 10.8 1.35
  M7 0.544 10.8 4.05
  M8 1.6 21.6 5.4
  M9 1.6 21.6 10.8
}
set supply_pin_layer M9
# the platform gives M8 and M9 no resistance, which stops power grid analysis
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

proc set_estimate_rc {} {
  source $::kit(set_rc)
  foreach {layer resistance} $::upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_count 16
set scan_balance 0.10
set scan_clocks {clk axi_clk}
set reset_ports {rst_n axi_rst_n}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_buffer_fanout 24

# placement and routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# checks of the placement stages
proc read_checked_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings > 0} {
    error "$::sdc_file: $warnings warnings while reading the constraints"
  }
  set_dont_use $::dont_use_cells
  set_estimate_rc
}

# an endpoint counts as constrained once it has a setup check, so inputs whose hold is cut on
# purpose pass; scan inputs that are not stitched yet may stay open
proc check_constrained {open_scan_inputs} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set log [utl::redirectStringEnd]
  set open {}
  set unstitched 0
  foreach line [split $log \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    if {$open_scan_inputs && [regexp {^(.*)/SI$} $pin_name -> inst_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
        continue
      }
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin ne "" && [get_property $pin slack_max] ne "INF"} {
      continue
    }
    lappend open $pin_name
  }
  puts "constraints: [llength $open] unconstrained endpoints, $unstitched scan inputs not stitched yet"
  if {[llength $open] > 0} {
    error "unconstrained endpoints: [lrange $open 0 19]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] checked, [llength $faults] faults"
  if {[llength $faults] > 0} {
    error "illegal macros: [lrange $faults 0 9]"
  }
}

proc check_supplies {floorplanning} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "supplies: [llength $faults] supply pins off their net"
  if {[llength $faults] > 0} {
    error "unconnected supply pins: [lrange $faults 0 9]"
  }
  foreach net [list $::power_net $::ground_net] {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# timing corners after placement, slow first so that the tree is built at SS
set timing_corners {SS FF}

proc read_corner_libraries {} {
  define_corners {*}[lmap corner $::timing_corners {string tolower $corner}]
  foreach corner $::timing_corners {
    set libs [concat $::kit(lib,$corner,LVT) $::kit(lib,$corner,RVT) $::kit(lib,$corner,SLVT) $::kit(macro_libs)]
    foreach lib $libs {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  check_macro_flags
  set_mode func
}

# clock tree
set port_buffer BUFx4_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# drivers of the register leaves: the two smallest, so that the tree's power does not follow the placement
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_wire_layer M5
# aim under the 80 ps limit so that the typical corner stays under 60 ps
set clock_max_slew 65
set clock_max_skew 30
set sram_clock_pin clk
# receive registers ahead of their clock's mean at SS (specification, Clock tree, power and
# test), built by delay cells in front of the other subtrees: coarse steps while more than
# lead_fine_above ps are missing, fine ones after, and done within lead_tolerance ps
set receive_lead 24
set lead_cells {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
set lead_fine_above 30
set lead_tolerance 5
set lead_steps 8
set staging_pattern {*u_staging.*word_data*}
set scan_mux_step 10

# scan re-order: a hop into another leaf costs as much as this many um of wire, and each ps
# by which it runs towards a later leaf as much again as scan_uphill_price um
set scan_leaf_price 20
set scan_uphill_price 30
set scan_hop_guard 2
set crossing_skew_limit 20
# half the step of one delay buffer behind the axi_clk mux at SS, about 25 ps
set crossing_balance_step 13
set setup_margin 5
set hold_buffer_percent 40

# Hold is repaired to 0 on estimates and on the router's extraction, and last to a margin of
# 1 ps on sign-off's parasitics, where the flow reads the worst ends within 0.2 ps of
# sign-off. The kit's delay cells give a hold buffer's delay in less area, so they are free
# for hold repair alone.
set hold_margin 0
set routed_hold_margin 0
set signoff_hold_margin 1
set spare_hold_rounds 12
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells $::hold_cells]
  repair_hold_missed $margin $::hold_buffer_percent
  set_dont_use [get_lib_cells $::hold_cells]
}

# global route
# repairs on routes keep 10% of each slew limit in hand
set slew_margin 10
set route_layer_adjustment {M2 0.0 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# detailed route and fill
set route_time_limit 3600
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# the clock mux that a clock port feeds through its buffers
proc clock_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
        break
      }
    }
    if {$next eq ""} {
      error "no clock mux behind $port"
    }
    if {![string match BUF* [[$next getMaster] getName]]} {
      return $next
    }
    set net [[$next findITerm Y] getNet]
  }
}

# test modes
# Behind the tree the shift and capture modes are timed beside the functional one, so that
# every hold repair covers all three. The clock muxes see clk and axi_clk as data in these
# modes, and their inferred gating checks are turned off so that no hold buffer lands on a
# clock input.
set shift_sdc_file constraints/shift.sdc
if {[info exists ::env(FLOW_SHIFT_SDC)]} {
  set shift_sdc_file $::env(FLOW_SHIFT_SDC)
}
set capture_sdc_file constraints/capture.sdc
if {[info exists ::env(FLOW_CAPTURE_SDC)]} {
  set capture_sdc_file $::env(FLOW_CAPTURE_SDC)
}
set test_modes {shift capture}

proc mode_sdc_file {mode} {
  switch -- $mode {
    func {return $::sdc_file}
    shift {return $::shift_sdc_file}
    capture {return $::capture_sdc_file}
  }
  error "unknown mode $mode"
}

proc read_test_mode_sdc {mode} {
  set_mode $mode
  read_sdc [mode_sdc_file $mode]
  foreach port {clk axi_clk} {
    set_disable_inferred_clock_gating [get_cells [[clock_mux $port] getName]]
  }
  set_mode func
}

proc read_test_constraints {} {
  foreach mode $::test_modes {
    set_mode $mode
    foreach corner $::timing_corners {
      set libs [concat $::kit(lib,$corner,LVT) $::kit(lib,$corner,RVT) $::kit(lib,$corner,SLVT) $::kit(macro_libs)]
      define_scene ${mode}_[string tolower $corner] -mode $mode -liberty $libs
    }
    read_test_mode_sdc $mode
  }
  set ::test_modes_read 1
}

# The port budgets take their reference pin from the clock arrivals as the constraints are
# read. Behind the tree they are read again after every extraction or estimate and after
# every change to the tree, so that the reference stays the register nearest the mean.
proc read_constraints_again {} {
  set_mode func
  read_sdc $::sdc_file
  if {[info exists ::test_modes_read]} {
    foreach mode $::test_modes {
      read_test_mode_sdc $mode
    }
  }
}

proc extract_and_read {} {
  extract_wires $::kit(rcx_rules)
  read_constraints_again
}

# parasitics as sign-off extracts them
# The router's own extraction reads the tightest hold ends up to 8 ps better than sign-off's
# parasitics, so the last hold repair and the flow's own figures read an OpenROAD extraction
# with couplings of the written DEF, made as sign-off makes its own.
set extract_threads 4
proc read_signoff_parasitics {name} {
  set def $::results_dir/$name.def
  set spef $::results_dir/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_KIT) $::kit_dir
  exec openroad -exit -no_init -no_splash -threads $::extract_threads \
    -log $::results_dir/$name.extract.log $::flow_dir/extract.tcl > /dev/null
  read_spef $spef
  read_constraints_again
}

# constraints behind the tree, with clock wires priced as M5
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  read_test_constraints
  set_dont_use $::dont_use_cells
  set_estimate_rc
  set_wire_rc -clock -layer $::clock_wire_layer
}

# worst setup and hold of each mode and corner, for comparison with sign-off
proc report_scene_slacks {} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set worst {}
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $name -format end -group_path_count 1 -digits 2}
      set slacks {}
      foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
          lappend slacks $slack
        }
      }
      if {[llength $slacks] == 0} {
        error "no $side slack of scene $name in the report"
      }
      lappend worst [tcl::mathfunc::min {*}$slacks]
    }
    puts [format "slack: scene %s setup %.1f ps hold %.1f ps" $name {*}$worst]
  }
}

proc report_corners {} {
  report_scene_slacks
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew -digits 1
  report_design_area
}
set route_congestion_iterations 100

