# station_correlator, functional mode (ps, fF)

# clocks
create_clock -name clk -period 891 [get_ports clk]
create_clock -name axi_clk -period 1782 [get_ports axi_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axi_clk edges may stand up to 20 ps from the matching clk edge at the pins
# (interface description, Integration), so every path between the two clocks
# carries 20 ps more uncertainty, both ways and at setup and hold
set_clock_uncertainty -from clk -to axi_clk -setup 45
set_clock_uncertainty -from clk -to axi_clk -hold 28
set_clock_uncertainty -from axi_clk -to clk -setup 45
set_clock_uncertainty -from axi_clk -to clk -hold 28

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
# test_mode holds both clock muxes on clk and axi_clk and keeps the resets
# working, and scan_enable low keeps every scan flop on its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# scan_clk is held low outside shift, and the clock muxes do not select it
set_case_analysis 0 [get_ports scan_clk]

# drive and load
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge [at_mean_arrival axi_clk]

# theta and phi links
set_input_delay {*}$core_edge -max 400 [get_ports {theta_* bx_start}]
set_input_delay {*}$core_edge -min 0 [get_ports {theta_* bx_start}]
set_input_delay {*}$core_edge -max 360 [get_ports phi_*]
set_input_delay {*}$core_edge -min 0 [get_ports phi_*]

# results
set_output_delay {*}$core_edge -max 445 [get_ports result_*]
set_output_delay {*}$core_edge -min 0 [get_ports result_*]

# AXI4-Lite port
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$bus_edge -max 890 $axi_inputs
set_input_delay {*}$bus_edge -min 0 $axi_inputs
set_output_delay {*}$bus_edge -max 890 $axi_outputs
set_output_delay {*}$bus_edge -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous at the pins. rst_n feeds only the first
# stage of its two-stage synchronizer. axi_rst_n clears both stages of its own
# at once, and through them reaches the reset inputs of the AXI port's
# registers. Each gets a bound of one cycle of its own clock in place of a
# port budget, and no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1782 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# scan ports
# scan_enable is 0 in this mode, so the chains carry no data; their ports are
# timed as ordinary link ports so that no endpoint is left unconstrained
set_input_delay {*}$core_edge -max 400 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 445 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# claim loop margin
# The endpoints of the claim loop (the live mask and the bank winners) carry
# 40 ps more setup uncertainty, so that the kit update's extra wire
# capacitance and replaced majority cells still meet the clock (design
# review R10). CLAIM_LOOP_MARGIN lets the kit-update ECO time without it.
# In sign-off's timer an uncertainty set on a pin stands in place of its
# clock's at setup and at hold, so these pins are given the clock's 8 ps of
# hold uncertainty as well.
set claim_loop_margin 40
if {[info exists ::env(CLAIM_LOOP_MARGIN)]} {
  set claim_loop_margin $::env(CLAIM_LOOP_MARGIN)
}
set claim_loop_clock_pins [get_pins {*u_claim.live_mask*/CLK *u_tile.winner_count*/CLK *u_tile.winner_clear*/CLK}]
set_clock_uncertainty -setup [expr {25 + $claim_loop_margin}] $claim_loop_clock_pins
set_clock_uncertainty -hold 8 $claim_loop_clock_pins

# staging to the bank SRAMs
# The AXI port takes no STAGING write while a table access is outstanding, so
# the staging register never changes at an edge where a bank SRAM writes, and
# the write data pins ignore it at every other edge. The hold check from the
# staging register to those pins is dropped; setup stays timed. An assertion
# in the bank tile (staging_still_after_write) checks this in every
# simulation.
set_false_path -hold -from [get_cells {*u_staging.*word_data*}] -to [get_pins {*u_sram_*.u_ram/wd_in*}]
