# a copy of a routed database with buffers put behind the axi_clk mux or in front of an SRAM's
# clock pin, for the clock-tree check's fault cases
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(PLANT_DB)
read_libraries
# each buffer goes between the mux and the one before it, or with PLANT_SRAM set, between
# that SRAM's clock pin and its clock buffer
if {[info exists ::env(PLANT_SRAM)]} {
  set sram [[ord::get_db_block] findInst $::env(PLANT_SRAM)]
  if {$sram eq "NULL"} {
    error "no instance $::env(PLANT_SRAM)"
  }
  set net_name [[[$sram findITerm $sram_clock_pin] getNet] getName]
} else {
  set net_name [[[[clock_mux axi_clk] findITerm Y] getNet] getName]
}
for {set step 0} {$step < $::env(PLANT_BUFFERS)} {incr step} {
  insert_buffer -buffer_cell $port_buffer -net $net_name -buffer_name planted_delay_$step -net_name planted_delay_$step
}
write_db $::env(PLANT_OUT)
