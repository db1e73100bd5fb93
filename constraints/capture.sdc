# station_correlator, scan capture mode (ps, fF)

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
# resets inactive, and scan_enable low puts every flop on its functional input
# and lets the SRAM enables through, so the cycle captures what the logic and
# the SRAMs make of the scanned-in state
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# drive and load
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set capture_edge [at_mean_arrival scan_clk]

# every port but the resets, with the shift mode's budgets
set capture_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_n axi_rst_n}} {
    lappend capture_inputs $port
  }
}
set_input_delay {*}$capture_edge -max 3000 $capture_inputs
set_input_delay {*}$capture_edge -min 0 $capture_inputs
set_output_delay {*}$capture_edge -max 3000 [all_outputs]
set_output_delay {*}$capture_edge -min 0 [all_outputs]

# resets
# rst_n and axi_rst_n are asynchronous at the pins. test_mode holds both
# internal resets inactive, so rst_n reaches only the first stage of its
# synchronizer and axi_rst_n only the asynchronous clear of both stages of its
# own. Each gets a bound of one cycle of its own functional clock in place of
# a port budget, and no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1782 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# staging to the bank SRAMs
# No hold exception here. The scanned-in state may write the staging register
# and enable an SRAM write at the same edge, so this path keeps its hold check.
