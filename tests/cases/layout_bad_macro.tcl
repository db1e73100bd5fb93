read_db $::env(GOOD_RESULTS)/3_scan_swap.odb
set block [ord::get_db_block]

# one sram_b pushed 60 um west, onto the sram_a of its tile
foreach inst [$block getInsts] {
  if {[string match *u_sram_b* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 60 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(FLOW_RESULTS)/3_scan_swap.odb
