read_db $::env(GOOD_RESULTS)/3_scan_swap.odb
set block [ord::get_db_block]

# one bank SRAM loses its VDD connection
foreach inst [$block getInsts] {
  if {[string match *u_sram_a* [$inst getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(FLOW_RESULTS)/3_scan_swap.odb
