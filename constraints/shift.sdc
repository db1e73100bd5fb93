# station_correlator, scan shift mode (ps, fF)

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_max_transition 80 -clock_path [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their arcs carry 10%; the timer applies
# an early check derate to hold and a late one to setup, so both are above 1
foreach macro {fakeram7_64x256 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# mode
# test_mode switches both clock muxes to scan_clk and holds both internal
# resets inactive. scan_enable is left free, so that its own paths to the scan
# flip-flops, the clock gates' test pins and the SRAM enables are timed here
# with its port budget. The flip-flops' functional inputs are then timed as
# well, as in the capture mode.
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival scan_clk]

# every port but the resets
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n axi_rst_n}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$shift_edge -max 3000 $shift_inputs
set_input_delay {*}$shift_edge -min 0 $shift_inputs
set_output_delay {*}$shift_edge -max 3000 [all_outputs]
set_output_delay {*}$shift_edge -min 0 [all_outputs]

# resets
# rst_n and axi_rst_n are asynchronous at the pins. rst_n feeds only the first
# stage of its two-stage synchronizer, and axi_rst_n the asynchronous clear of
# both stages of its own. Each gets a bound of one cycle of its own functional
# clock in place of a port budget, and no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1782 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
