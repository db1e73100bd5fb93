# a copy of a routed database with buffers put behind the axi_clk mux, for the clock-tree
# check's fault case
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(PLANT_DB)
read_libraries
# each buffer goes between the mux and the one before it
set net_name [[[[clock_mux axi_clk] findITerm Y] getNet] getName]
for {set step 0} {$step < $::env(PLANT_BUFFERS)} {incr step} {
  insert_buffer -buffer_cell $port_buffer -net $net_name -buffer_name planted_delay_$step -net_name planted_delay_$step
}
write_db $::env(PLANT_OUT)
